Recording path
==============

The recording path takes the sample words and the 16-byte records out of
clk_core, builds them into frames in a ring of slots in the 64 MiB SDRAM, and
writes every frame to one of the two eMMC devices. It is one module,
``record_top`` in ``rtl/record/``, and apart from the two crossings it runs in
clk_mem.

Two frame builders, one for sample frames and one for record frames, each hold
one open frame in a ring slot. A builder fills the payload, writes it to SDRAM in
512-byte bursts, then numbers the frame, puts the header in front and queues the
slot. The header CRC is computed a byte per cycle, 33 cycles before the header
burst. The ring manager hands each queued frame to whichever device is free and
returns the slot to the free list only when the device confirms the write. A
frame reader per device streams the slot out of SDRAM to the eMMC controller.
Offload runs only while nothing is recorded, so the reader of device 0 also
streams ring slots to the host port.

With a 65,536-byte frame the ring has 1,024 slots, a slot ``s`` occupying bytes
``s × 65,536`` upward. A frame is 128 blocks of 512 bytes, the unit of every
SDRAM burst and of every eMMC block.

Ports
-----

Vectors for the two eMMC devices follow the common rule, device ``i`` in bits
``[i*W +: W]``.

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
clk_core           in     1      core clock, write side of both crossings
rst_core_n         in     1      clk_core reset
sample_en          in     1      one sample word this cycle
sample_word        in     16     four 4-bit samples
rec_tag            in     48     tag of ``sample_word``
sw_valid           in     1      reference switch stamp, marks the frame of the
                                 next sample written
rec_valid          in     1      record from the quality monitor, valid/ready
rec_data           in     128    16-byte record, byte 0 in bits 7:0
rec_ready          out    1      low while the record crossing is full or either
                                 side is in reset
clk_mem            in     1      100 MHz
rst_mem_n          in     1      clk_mem reset
por_mem_n          in     1      power-on reset, synchronized to clk_mem
ref_tcxo           in     1      clk_core runs from the TCXO (header flag bit 4)
ref_delta          in     32     last good δ, units of 2^-40 (header bytes 28-31)
ref_delta_valid    in     1      δ valid (header flag bit 5)
sdram_cke ...      out    \-     SDRAM command pins: ``sdram_cke``, ``sdram_cs_n``,
                                 ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
                                 ``sdram_ba[1:0]``, ``sdram_a[12:0]``,
                                 ``sdram_dqm[3:0]``
sdram_dq           inout  32     SDRAM data
emmc_cmd_valid     out    2      command to eMMC controller, valid/ready
emmc_cmd_ready     in     2
emmc_cmd_write     out    2      1 frame write, 0 offload read
emmc_cmd_slot      out    2×16   ring slot, 0xFFFF for an offload read
emmc_cmd_lba       out    2×32   first block on the device
emmc_cmd_blocks    out    2×16   128 for a frame write
frame_valid        out    2      frame words to the controller, valid/ready
frame_data         out    2×32   byte 0 in bits 7:0
frame_ready        in     2
emmc_done_valid    in     2      one pulse per accepted command
emmc_done_ok       in     2
emmc_done_slot     in     2×16   slot of the command
emmc_rd_valid      in     2      offload data from the controller, valid/ready
emmc_rd_data       in     2×32
emmc_rd_ready      out    2
emmc_ready         in     2      controller initialized and usable
emmc_dead          in     2      controller gave up on its device
live_valid         out    1      a record leaves the record crossing
live_data          out    128    the record
live_ready         in     1      host takes it, otherwise it is dropped and counted
off_valid          out    1      offload words to the host bridge, valid/ready
off_data           out    32     byte 0 in bits 7:0
off_last           out    1      last word of a 512-byte block
off_ready          in     1
recording          out    1      from start until the ring has drained after stop
mreg_*             \-     \-     memory-side register bus, 0x1000-0x1FFF
=================  =====  =====  ==================================================

The top drives ``sdram_clk`` from an ODDRX1F on clk_mem with its rising edge in
the middle of the clk_mem cycle, through 18 steps of the output delay of its I/O
cell. The controller's command, address, mask and write-data registers are
copied into the output registers of the I/O cells, which drive the pins one
clk_mem cycle later, and read data is taken in the input registers of the I/O
cells on the rising edge. The drive enable of the data pins stays in the
fabric, so the drivers come on one cycle before the WRITE command reaches the
pins and go off after the last word of the burst.

Frames
------

The builders fill the frame format of the data formats section. A sample frame
carries 32,736 sample words, a record frame 4,092 records. A few fields need
more than the format says.

* The sequence number is taken when a frame is closed, or, for a dropped frame,
  when its last item has passed. Sample and record frames share one counter,
  and frames are queued in the order of their numbers (rule 2 of the ring
  protocol).
* The tag in bytes 16-21 is the tag of the first sample in the frame. Sample
  words follow in tag order with no gap inside a frame, because the builder
  closes a frame early when the next sample's tag is not the one expected.
  Tags reach the sample crossing one after the other, so a tag gap is exactly a
  sample that the crossing refused. The crossing marks the next sample written
  after a refusal, and after a clk_core reset, and the builder takes the mark
  as the gap.
* Flag bit 0 is set on the first sample frame after a tag gap or a dropped sample
  frame. Bit 1 is set on the frame that holds the first sample written after
  a switch stamp (``sw_valid``). Bit 2 is set on the frame that starts with the
  first sample after a clk_core reset. Bit 3 is set on the first frame of each
  type after a clk_mem reset, which includes power-up. Bits 4, 5 and the δ in
  bytes 28-31 are sampled when the frame is numbered. Bit 6 is set by the frame
  reader on the way to the second device, as described under the ring protocol.
* Bytes 12-15 count the payload bytes in use. A frame closed early, by a tag gap
  or by the end of a recording, is still written as a whole slot, and the bytes
  after the payload are stale. A frame that is still empty when the recording
  stops is not written and takes no sequence number. Its slot stays out of the
  free list until the next start builds the list again.

For example, a recording started at tag 807 has its first sample frame at tag
807, the second at 33,543 and so on. If the sample crossing loses 23 samples
after 1,917 samples of the third frame, that frame is closed with 3,834 payload
bytes, and the next one starts at the first sample that arrived, with flag bit
0 set.

Ring protocol
-------------

Every slot has exactly one owner at any time.

==========  ===============================  ======================================
State       Owner                            Left by
==========  ===============================  ======================================
free        free list                        a builder takes it to open a frame
filling     a builder                        the last burst of the frame is written
queued      ready queue                      a device becomes free
writing     one device (ring manager entry   completion, good or failed
            and frame reader)
moved       the moved register               the other device becomes free
held        nobody, both devices are out     the next start of a recording
==========  ===============================  ======================================

The messages between the units are these.

=====================  =====================  =====================================
Message                From, to               Accepted in state
=====================  =====================  =====================================
pop                    builder, free list     free count at least 2 (samples) or
                                              1 (records)
close                  builder, ready queue   slot filling, last burst written
command                ring manager, eMMC     device idle, usable, reader stopped
done ok                eMMC, ring manager     device waiting, same slot
done failed            eMMC, ring manager     device waiting, same slot
=====================  =====================  =====================================

A completion that the ring manager does not expect (no command outstanding on
that device, or another slot) is counted in PROTOCOL_ERRORS and otherwise
ignored.

The rules are:

1. A builder opens a frame only when the free list holds two slots for a sample
   frame or one for a record frame, so the last free slot is kept for records.
   Otherwise it drops a whole frame's worth of items and still takes a sequence
   number.
2. A frame is queued when the SDRAM controller reports that its last burst, block
   0 with the header, has been written. While both builders hold a number, the
   header burst of the newer frame waits until the older frame is queued, so
   frames enter the ready queue in sequence order.
3. The oldest queued frame goes to whichever device is free and usable. When both
   are free they take turns. The device gets the next LBA of its own pointer.
4. A failed write is repeated on the same device at the same LBA, with no other
   command to that device in between. After MAX_ATTEMPTS failed attempts, or
   when the controller reports ``emmc_dead``, the device is left out for the rest
   of the recording, FAILED_LBA records the LBA of the failed frame, and the
   frame moves to the other device at that device's next LBA with flag bit 6.
5. The slot returns to the free list only on a good completion.
6. When both devices are out, queued and moved frames are held in the ring and
   counted in FRAMES_HELD. The builders go on filling free slots, whose frames
   are held too, and drop only once rule 1 leaves them no slot.
7. A repeat or a new command waits until the device's reader has stopped and
   every read burst it still has in flight has come back.
8. Completions are captured per device and served one per cycle, device 0
   first, because the controllers give no back pressure.

Flag bit 6 lies inside the header CRC. The reader sets it and XORs the CRC word
with 0x05CA1930, the CRC-32 of a 32-byte message that has only that bit set,
XORed with the CRC-32 of 32 zero bytes. This works because the CRC is affine in
the message for a fixed length, so no CRC is computed on the way out.

Model checking
~~~~~~~~~~~~~~

We checked the protocol in two Murphi models with Rumur before writing the RTL.
``make model`` runs both and fails on any error, on any cover that is never hit
and on a verifier that does not finish within 300 s. ``make model-seeds`` plants
one bug per check in a copy of each model and fails unless each is caught.

``formal/ring_protocol.m`` is the message model. It has three slots, two
devices, a limit of two attempts, five frames of either type and up to four
failed writes, with nondeterministic order of every message. A builder numbers
its frame in one step and queues it in a later one, so both builders can hold a
number at once. It checks that
every slot has one owner, that a device never reads a slot it does not own,
that every completion is expected, that the copy read back is the frame built,
that frames on each device rise in sequence number and sample tag except moved
ones, that every frame is read back exactly once unless it was dropped and
counted or is held, that each gap count is right, and that from every state the
recording can still finish.

``formal/ring_pipeline.m`` is the cycle model of the ring manager, the SDRAM
arbiter and the frame readers. It has the registered reads of both queues, the
grant register of the arbiter, refresh holding a granted access for any number
of cycles, a read return pipe of two cycles, reader buffers of two bursts, the
completion registers and frames of two bursts. It checks the same properties at
the word level, and that no write lands in a slot the framer does not own.

==================  ===========  ===========  =====  ==========================
Model               States       Rules fired  Time   Result
==================  ===========  ===========  =====  ==========================
ring_protocol.m     9,941,435    22,568,542   217 s  no error, 7 covers hit
ring_pipeline.m     742,403      4,526,039    73 s   no error, 6 covers hit
==================  ===========  ===========  =====  ==========================

These figures come from the run recorded in ``runs/rec_status_and_order.md``,
with 4 threads on a machine loaded by other jobs.

What the models found, and what we had to decide:

* We first queued a frame when its last burst was granted. The pipeline model
  showed refresh holding that burst while the frame was dispatched, so the write
  landed in a slot a reader already owned. The data stayed right, because the
  controller executes in grant order, but we now queue on the write's
  completion (rule 2), which costs one burst per frame and keeps ownership
  strict.
* Dropping whole frames, rather than waiting for a slot, is what keeps the
  protocol free of deadlock when both devices are out. Waiting deadlocks in the
  message model.
* A device that dies while it holds a frame handed over from the other one must
  give that frame up as held, otherwise the recording can never finish.
* A failed write leaves a partial frame with a valid header on the device. Rule 4
  repeats at the same LBA so that a later good write covers it, and FAILED_LBA
  names the one partial frame on a device that is left out.
* Numbering at close rather than at open keeps the dispatch order equal to the
  sequence order only if frames are also queued in that order. At a stop both
  builders close at once, and the frame numbered second can finish its header
  burst first when the older header waits behind a read. The header burst of
  the newer frame therefore waits for the older one (rule 2), and the message model
  queues a frame only while the other builder holds no older number. Without
  that condition the per-device order check fails.

The models leave out the eMMC command sequences, bank timing, burst lengths
above two, more than three slots, the offload reader and live records, and the
record frames in the pipeline model, so the order of two header bursts is
checked in the message model alone. The RTL also registers four signals that
the pipeline model computes in the same cycle, for timing: whether a device is
usable, the read request of a reader, the return of a confirmed slot to the
free list, and the grant that adds a burst to a reader's words in flight. Each
of these only delays a step by one cycle, as a slower device or a later grant
would, and none was checked in the model. A reader makes no request and does
not stop while such a grant is on its way.

Every counterexample became a scenario file ``tests/cases/rec_*.txt`` for the
top-level testbench. A scenario file is plain text, one directive per line, with
``#`` starting a comment.

=======================================  ==============================================
Directive                                Meaning
=======================================  ==============================================
``name N``                               scenario name
``origin TEXT``                          model and check it comes from
``config ring_slots N``                  RING_SLOTS of the build
``config refresh_interval N``            REFRESH_CYCLES of the build
``config frame_bytes N``                 FRAME_BYTES of the build
``config max_attempts N``                value written to MAX_ATTEMPTS before start
``config device_rate R``                 sustained write rate of each device model,
                                         MB/s
``config sample_divider N``              clk_core cycles per sample enable
``step record start|stop``               write CONTROL
``step run sample_frames N``             drive samples for N sample frames
``step drain``                           wait until ``recording`` falls
``step emmc D fail N block K``           next N writes on device D fail after block K
``step emmc D stall US``                 next write on device D stays busy US µs
``step emmc D dead``                     every later write on device D fails
``step reset core|mem AT LEN``           reset of that domain alone, LEN cycles long,
                                         AT cycles after the last step
``step live_ready 0|1``                  host takes live records or not
``expect readback exact``                every frame read back per the reassembly rules
                                         matches the samples and records driven
``expect dead D yes|no``                 left-out flag of device D
``expect moved N``                       FRAMES_MOVED
``expect dropped 0|nonzero``             SAMPLE_DROPS plus RECORD_DROPS
``expect held_frames nonzero``           FRAMES_HELD
``expect failed_lba D last_command``     FAILED_LBA of D is the LBA of its last write
``expect gaps_marked``                   every dropped sample frame is counted in the
                                         next sample header or in SAMPLE_DROPS
``expect device_order``                  sequence numbers rise with the LBA on each
                                         device, moved frames aside
``expect stop_completes``                ``recording`` falls after stop
``expect attempts N``                    the largest write attempt count in bytes 32-35
                                         of any frame read back
``expect flag NAME N``                   at least N frames read back carry that header
                                         flag (gap, stamp, core_reset, mem_reset)
``expect live_drops nonzero``            LIVE_DROPS counted
``expect frame_write_rate holds|short``  the devices keep up with the recording, or
                                         fall short of it
=======================================  ==============================================

SDRAM
-----

The ring assumes a 512 Mbit SDR SDRAM organized as 4 banks × 8,192 rows × 512
columns × 32 bits, of the IS42S32160F class. Its timing figures are assumed
until checked against the data sheet of the part that is placed.

===============================  =================  ===================================
Figure (assumed)                 Value              Setting at 100 MHz
===============================  =================  ===================================
CAS latency                      3 at 100 MHz       mode register 0x037, full-page
                                                    sequential bursts
tRP, tRCD                        at most 20 ns      ``T_RP`` = ``T_RCD`` = 2
tRFC (tRC)                       at most 70 ns      ``T_RFC`` = 7
tWR                              at most 20 ns      ``T_WR`` = 2
tMRD                             2 clocks           ``T_MRD`` = 2
refresh                          8,192 per 64 ms    ``REFRESH_CYCLES`` = 750
power-up wait                    200 µs             ``INIT_CYCLES`` = 20,000
tAC at CL 3                      at most 6 ns
tOH                              at least 2.5 ns
tHZ at CL 3                      at most 6 ns
input setup (tIS, tDS)           at least 1.5 ns
input hold (tIH, tDH)            at least 0.8 ns
===============================  =================  ===================================

A 512-byte block ``B`` (17 bits) maps to bank ``B[1:0]``, row ``B[16:4]`` and
columns ``128 × B[3:2]`` upward, so consecutive blocks of a frame fall in
consecutive banks. Every access is one block: activate, a full-page read or
write from the block's first column, burst stop after 128 words, precharge of
that bank. For a read the precharge itself stops the burst. All banks are idle
between accesses, so refresh is issued directly. We do not overlap the activate
of one access with the data of the last. With 128-word bursts it would gain
about 3%, which the budget does not need.

A write occupies the controller for 135 cycles and a read for 133, each moving
128 words. Refresh takes 8 cycles every 751 and may wait up to 135 cycles for an
access in progress, which the 8,192 refreshes per 64 ms allow because the timer
runs free and its average interval is 7.51 µs. The efficiency is therefore

  128 / 134 × (1 − 8 / 751) = 94.5%

of the 400 MB/s peak, 378 MB/s against the 161.8 MB/s that the recording needs
in and out. This is a derivation from the cycle counts and has not been
measured. The registers SDRAM_DATA_CYCLES and SDRAM_CYCLES let a testbench
measure the load.

Read word ``k`` of a burst is taken on the rising edge of clk_mem four cycles
after its column leaves the pins, three SDRAM clocks and half a cycle later, and
reaches the reader ``READ_LATENCY`` = 5 cycles after the cycle in which the
controller counts beat ``k``, one of them for the copy into the I/O cell. A
testbench model of the SDRAM must therefore change its data outputs tAC after
its clock edge, never on it.

I/O timing budget
~~~~~~~~~~~~~~~~~

Every figure in this budget comes from outside the design and is assumed. The
SDRAM figures are those of the table above. The FPGA figures are those of the
eMMC budget (clock-to-output 3.0 to 5.5 ns, skew 0.5 ns, duty cycle error
±0.2 ns, traces 0.3 to 1.0 ns with 0.1 ns mismatch, input setup and hold 0.5
and 1.0 ns), with the plain input register taken to behave like the IDDRX1F
there. One figure is added. A step of the I/O cell's delay line is taken to
be 20 to 30 ps, so the 18 steps on the SDRAM clock give a delay ``d`` of 0.36 to
0.54 ns. nextpnr does not time paths to pins, so none of this was checked by a
tool.

**Towards the SDRAM.** Commands, addresses, masks and write data leave the same
kind of I/O cell as the clock on the same clk_mem, so only their differences
count. Skew, duty cycle error and trace mismatch take 0.8 ns, and ``d`` moves
the clock edge later, which adds to the setup and takes from the hold. The
nominal column uses ``d`` = 0.45 ns.

==========================  =======  ===========================  ========  ========
Path at 100 MHz             Nominal  Worst                        Required  Margin
==========================  =======  ===========================  ========  ========
setup at the SDRAM          5.45 ns  5.0 + 0.36 - 0.8 = 4.56 ns   1.5 ns    3.06 ns
hold at the SDRAM           4.55 ns  5.0 - 0.54 - 0.8 = 3.66 ns   0.8 ns    2.86 ns
==========================  =======  ===========================  ========  ========

**Towards the FPGA.** Here the whole loop counts. Take the READ to leave its
I/O register at 0 ns. The SDRAM clock edge ``n`` cycles later leaves the FPGA at
``10n`` + 5 ns ± 0.2 ns + tCO + ``d``, and word 0 is valid at the FPGA pins from
edge 2 + trace + tAC + trace until edge 3 + trace + tOH + trace. At the latest
and earliest ends this is 38.7 ns + ``d`` to 40.9 ns + ``d``. The input register
takes the word at 40 ns and needs it 0.5 ns before and 1.0 ns after.

=====================  ========  ========  =====  ===========  ==========
Delay ``d``            Valid     Until     Taken  Setup slack  Hold slack
=====================  ========  ========  =====  ===========  ==========
0.36 ns (20 ps steps)  39.06 ns  41.26 ns  40 ns  0.44 ns      0.26 ns
0.54 ns (30 ps steps)  39.24 ns  41.44 ns  40 ns  0.26 ns      0.44 ns
=====================  ========  ========  =====  ===========  ==========

The window is 2.2 ns wide at the pins, against the 1.5 ns that the register
needs, so the sample has 0.7 ns to lie in, and the delay places it at least
0.26 ns from either end. Without the delay the hold slack would be -0.1 ns. The
margin rests on the assumed figures and should be confirmed on a board, where
``SDRAM_CLOCK_DELAY`` in the top moves the clock in steps of the delay line.

The data drivers come on at the clk_mem edge one cycle before the WRITE
command leaves its I/O register. After a read that edge comes four cycles after the PRECHARGE that ends
the burst, at the earliest. The SDRAM stops driving tHZ after the clock edge of
the last word, which is 1.8 ns before that clk_mem edge at the latest ends of
the figures, and our drivers reach its pins at least 3.3 ns after the edge. The
enable has a whole cycle to settle before the first word is taken.

Storage and the ring
--------------------

The Budgets section derives the rates. Of the 1,024 slots, the two open frames,
the two frames being written and the slot kept for records are never free for
buffering, so 1,019 slots (66.8 MB) absorb a shortfall or a stall.

Rule 3 is what lets the devices keep up. A device's pointer moves on by a frame
each time it takes one, so its frames follow each other on the device. A frame
that is queued when a write completes goes out within a few cycles, and while
the other device is still busy it goes to the device that just completed. Its
eMMC controller then carries the open write on with that frame and sends no
command in front of it, so while frames are queued each device writes at its
own sustained rate.

==============================  ==========================  ======================
Device rate, each               Ring                        0.8 s stall of both
==============================  ==========================  ======================
40 MB/s (assumed)               fills at 0.911 MB/s, full   absorbed only early
                                73 s after starting empty   in a recording
40.46 MB/s (design holds)       steady                      absorbed from empty,
                                                            not recovered
40.5 MB/s                       drains at 0.089 MB/s        absorbed from empty,
                                                            recovered in about
                                                            12 minutes
41 MB/s                         drains at 1.089 MB/s        absorbed from empty,
                                                            recovered in 59 s
==============================  ==========================  ======================

A 0.8 s stall puts 988 frames into the ring, so it is absorbed from an empty
ring with 31 slots to spare. A second stall before the ring has drained can
overflow it.

Overflow and gaps
~~~~~~~~~~~~~~~~~

When a builder finds too few free slots it drops one whole frame's worth of
input, 32,736 sample words or 4,092 records, counts the frame in SAMPLE_DROPS or
RECORD_DROPS and takes its sequence number. The next sample frame that is
written carries the number of sample frames dropped since the previous one in
bytes 24-27 and flag bit 0, so its tag is the previous frame's tag plus 32,736
times one more than that count. A dropped record frame shows only as a missing
sequence number and in RECORD_DROPS. Drops at the end of a recording, with no
later sample frame, are counted in SAMPLE_DROPS only.

Resets
------

A reset of clk_mem alone stops everything in clk_mem. Both crossings flush and
show not-ready on the clk_core side, so samples offered meanwhile are lost and
``rec_ready`` is low. The SDRAM controller precharges all banks at once, because
a row may have been left open, and initializes again without the power-up pause.
Every frame in the ring that was not yet written is lost, which shows as missing
sequence numbers before the first frames with flag bit 3. The eMMC controllers
are reset with the same reset, so a write in flight is abandoned. The recording
enable, LBA_START, MAX_ATTEMPTS, the sequence number, the device pointers,
FAILED_LBA and the left-out flags run on the power-on reset and survive. On the
first cycle after the reset each device pointer goes back to the LBA of its
unconfirmed write, if it had one, so the next frame on that device covers the
partial one. The counters restart at zero, and SDRAM_CYCLES counts from the
second cycle after the reset. If the recording was enabled it
resumes by itself once the SDRAM and the free list (1,024 cycles) are ready,
and its frames wait in the ring until a device is ready. The builders' tag check restarts too, so a gap across a
clk_mem reset is marked by bit 3 alone.

While the free list is built, after power-up or a clk_mem reset, no frame can
wait to be written, so ``recording`` is high only if the recording is enabled.
A recording that was not enabled reads as stopped from the first cycle, and
LBA_START writes are taken.

A reset of clk_core alone flushes both crossings in the same way and leaves the
ring, the devices and the registers untouched. The first sample written after
the reset carries a mark, and the sample builder closes its open frame before
it. That frame keeps the samples up to the reset, and the next one starts with
flag bits 0 and 2. Records still in the record crossing are lost with the rest
of clk_core.

Either side of a crossing accepts or offers a word only two cycles of its own
clock after both resets have ended, so an access in the first cycle after a
reset is refused with ready low.

Clock crossings
~~~~~~~~~~~~~~~

The recording path has two crossings, both from clk_core into clk_mem, and
nothing else leaves its clock.

==============  =====================================  ==============================
Crossing        Signals                                Bound on the routed delay
==============  =====================================  ==============================
sample_fifo     10-bit gray write pointer into         skew between pointer bits
                clk_mem, 10-bit gray read pointer      under one period of the
                into clk_core, both through two flops  receiving clock (10 ns into
                                                       clk_mem, 11.1 ns into
                                                       clk_core)
record_fifo     the same for the record crossing       the same
joint reset     ``rst_core_n`` and ``rst_mem_n``       none needed, released
                asserted into both sides, released     through two flops per side
                through two flops per side
==============  =====================================  ==============================

The FIFO storage is a block RAM written on clk_core and read on clk_mem. A word
is read only after its write pointer has crossed, two clk_mem cycles after the
write at the earliest, so the RAM's own paths between the clocks need no bound.

Behind each crossing a one-word register slice passes a word at most every
second clk_mem cycle, 50 million a second. That is enough for the sample
stream, 45 million a second even with clk_core at its constrained 90 MHz, and
the FIFO of 512 words takes up what arrives while a builder closes a frame.

Live records and offload
------------------------

Every record that leaves the record crossing is offered on the live port for
one cycle, the cycle after it goes to the record builder. If ``live_ready`` is
low in that cycle the record is dropped from the live stream and counted in
LIVE_DROPS, and the recording keeps it. When the image is not recording, records still flow to the live port
and the builder discards them.

Offload runs only while ``recording`` is low, and a start of recording is refused
while an offload runs. An offload can be started while the free list is built
or the SDRAM initializes. Its SDRAM reads then wait until the controller is
ready, and its device command waits until the eMMC controller is ready. An
offload from a device that never becomes ready stays busy until a clk_mem
reset. An offload either reads blocks from one eMMC device,
passing its data to ``off_*`` with ``off_last`` on every 128th word, or streams
one ring slot out of SDRAM, which is how frames held when both devices were out
can be saved.

Resources and timing
--------------------

``make synth-record`` synthesizes ``record_top`` alone at full size, and
``make record-ooc`` places and routes it out of context through
``flow/ooc/run_ooc.sh``. Its wrapper ``flow/ooc/record_ooc.sv`` turns the
SDRAM data bus into an input and a monitor output, because nextpnr takes no
inout port out of context. The run record of the recording RTL has the history
of these figures.

=====================  ======================================================
Figure                 Result
=====================  ======================================================
LUT4                   3,048
CCU2C (two LUTs each)  435
flip-flops             2,615
block RAMs             12 (DP16KD)
packed cells           4,168 TRELLIS_COMB (wrapper included)
clk_mem, grade 8       136.2, 135.7 and 138.5 MHz (seeds 1 to 3, placed for
                       133 MHz), 100 MHz needed
clk_core, grade 8      191.8 MHz or more on the same runs
clk_mem, grade 7       118.8 MHz (seed 1, placed for 100 MHz)
=====================  ======================================================

The block RAMs are the two builder buffers, the two reader buffers, the free
list and the ready queue (one each), two for the sample crossing and four for
the 128-bit record crossing. Counting each carry cell as two LUTs the unit uses
3,918, within the 4,000 of the plan for the framer and the SDRAM controller.
The cell counts come from the present ``flow/synth.tcl``, which maps adders of
up to 8 bits to LUTs.
