eMMC controllers
================

Each of the two eMMC devices has its own controller, ``emmc_ctrl``, and the top
instantiates it twice with ``DEVICE`` 0 and 1. A controller runs entirely in
clk_mem. It brings its device up at 400 kHz, switches it to high-speed timing
and the 8-bit DDR bus, and then takes one command at a time from the ring: a
write of one frame, or an offload read. The device runs in HS DDR52 mode, so the
bus moves one byte per clk_mem cycle while writing.

There is no eMMC clock domain. The device clock leaves through an ODDRX1F that
is clocked by clk_mem, and its edges fall in the middle of the clk_mem cycles in
which the data pins hold a byte. The command line, the data lines and the input
capture all use I/O cells clocked by clk_mem (output and tristate registers
marked ``syn_useioff``, IDDRX1F on every input). The 50 MHz enable of the plan
is the tick of the device clock described below.

A write is an open-ended CMD25 (WRITE_MULTIPLE_BLOCK), the blocks with their
CRC status and busy period, and a CMD13 (SEND_STATUS) that confirms them. The
controller then leaves the write open for 1 µs. A write command at the next LBA
that arrives in that time carries on with its blocks and its own CMD13, without
any command in front, so a device that the ring keeps busy receives one long
multi-block write. Anything else, or nothing, closes the write with CMD12
(STOP_TRANSMISSION). A read is CMD23 (SET_BLOCK_COUNT), CMD18
(READ_MULTIPLE_BLOCK) and the closing CMD13. Every command ends in one
completion on ``emmc_done_*`` with ok or failed. The controller never repeats a
write on its own. The ring decides where a failed frame goes next and issues it
again.

Structure
---------

===================  ============================================================
Module               Role
===================  ============================================================
``emmc_ctrl``        sequencer of bring-up, transfers and recovery, registers,
                     counters, frame intake with the header bytes
``emmc_timing``      device clock ticks, receive sample selection
``emmc_cmd``         CMD line, one command and its response
``emmc_dat``         DAT lines, DDR write and read blocks, EXT_CSD read, busy
``emmc_fifo``        data FIFO in one block RAM, with commit, for writes and reads
``emmc_io``          ODDRX1F, IDDRX1F and the output registers at the pins
``emmc_stat_adder``  write data of the statistics RAM in one carry chain
``emmc_bus_pkg``     command arguments, status bits, error codes, CRC steps
===================  ============================================================

Ports
-----

All ports are in clk_mem. A valid/ready pair transfers on a cycle where both are
high.

======================  =====  =====  ======================================================
Port                    Dir    Width  Meaning
======================  =====  =====  ======================================================
``clk_mem``             in     1      100 MHz
``rst_mem_n``           in     1      asserted asynchronously, released synchronously
``emmc_cmd_valid``      in     1      command from the ring
``emmc_cmd_ready``      out    1      high only in the ready state, see below
``emmc_cmd_write``      in     1      1 write, 0 offload read
``emmc_cmd_slot``       in     16     ring slot, returned in ``emmc_done_slot``
``emmc_cmd_lba``        in     32     first 512-byte block on the device
``emmc_cmd_blocks``     in     16     blocks, 1 to 65,535
``frame_valid``         in     1      write data
``frame_data``          in     32     byte 0 in bits 7:0
``frame_ready``         out    1
``emmc_done_valid``     out    1      one-cycle pulse per command, no back pressure
``emmc_done_ok``        out    1      the command completed without error
``emmc_done_slot``      out    16
``emmc_rd_valid``       out    1      offload data, whole blocks that passed their CRC
``emmc_rd_data``        out    32     byte 0 in bits 7:0
``emmc_rd_ready``       in     1
``emmc_ready``          out    1      initialized and in 8-bit DDR52 mode, not dead
``emmc_dead``           out    1      given up after the set number of failures
``mreg_req``            in     1      memory-side register bus
``mreg_we``             in     1
``mreg_addr``           in     16     word address
``mreg_wdata``          in     32
``mreg_rdata``          out    32     registered, zero unless addressed
``emmc_clk``            out    1      device clock pin, from the ODDRX1F
``emmc_cmd``            inout  1      command pin
``emmc_dat``            inout  8      data pins
``emmc_rst_n``          out    1      hardware reset pin
======================  =====  =====  ======================================================

==================  =======  ===========================================================
Parameter           Default  Meaning
==================  =======  ===========================================================
``DEVICE``          0        device index, register page ``0x20 + DEVICE``, header bit
``SLOW_HALF``       125      clk_mem cycles per half period of the 400 kHz clock, at most 255
``TICK_CYCLES``     100      clk_mem cycles per microsecond of every wait and timeout
==================  =======  ===========================================================

Only a testbench lowers ``SLOW_HALF`` or ``TICK_CYCLES``, to shorten bring-up.
Every time below assumes the defaults.

``emmc_cmd_ready`` is high only when the controller is initialized, idle or
holding a write open, has no restart pending, and the last completion has been
counted (see the register section). A command is taken in the cycle where valid
and ready are both high, and the next one is taken only after
``emmc_done_valid``. A
write takes exactly ``emmc_cmd_blocks`` × 128 words on ``frame_*``, also when it
fails, and its completion comes after the last of them. A read completes after
its last word has left on ``emmc_rd_*``. A command with zero blocks completes at
once as failed, touches neither the bus nor the frame port, and does not count
as a device failure.

Bus timing
----------

The controller prepares every pin value one clk_mem cycle ahead, and the I/O
registers put it on the pins for exactly one clk_mem cycle, which we call a pin
cycle. A tick is a pin cycle that holds a device clock edge in its middle. The
ODDRX1F drives the clock level of the first half of each pin cycle from D0 and
of the second half from D1, so an edge inside a tick sits 5 ns after the pin
cycle starts. The clock toggles every ``half`` pin cycles. With ``half`` = 1
every pin cycle is a tick and the device clock runs at 50 MHz.

================  ================  =============  ==================================
Bus use           ``half``          Device clock   Set by
================  ================  =============  ==================================
bring-up          125               400 kHz        ``SLOW_HALF``
writes, status    1                 50 MHz         CONFIG bits 7:0
offload reads     2                 25 MHz         CONFIG bits 15:8
================  ================  =============  ==================================

The read clock is lower because the device's DDR output window cannot be met at
50 MHz with a fixed sample point (timing budget below). Reads carry offload
only, and 25 MHz DDR still gives 50 MB/s, more than the host port can take.

What the controller drives changes only at the start of a pin cycle:

* CMD changes at the start of each tick with a falling edge, so at 50 MHz a
  command bit is set up 15 ns before the rising edge that samples it and held
  5 ns after the rising edge before.
* In DDR mode every tick carries one byte on DAT[7:0], so each byte is centred
  on its edge with 5 ns on either side at 50 MHz.

Released lines are held high by pull-ups, which the LPF enables on every CMD and
DAT pin and the board is assumed to provide as well. Each bus has one device,
so CMD is driven push-pull also during identification, where the standard
expects open drain for buses shared by several devices.

Inputs are captured by IDDRX1F on both clk_mem edges, which gives two samples of
each pin cycle, one at its start and one 5 ns later. The controller takes one
sample per device edge at a fixed delay after the start of that edge's tick,
counted in half clk_mem cycles:

==============  =======  ============================================================
Field           Default  Samples taken
==============  =======  ============================================================
SDR delay       6        CMD, CRC status and busy on DAT0, 1-bit EXT_CSD read, one per
                         rising edge, 30 ns after the start of the rising tick
DDR delay       5        DDR read data, one per edge, 25 ns after the start of the tick
==============  =======  ============================================================

At 400 kHz the SDR delay is not used. The sample is taken at the start of the
tick with the falling edge, 1,245 ns after the rising edge.

Two examples at 50 MHz, with the pin cycle that starts at 0 ns holding a rising
edge at 5 ns. A CMD bit sent by the device after that edge is taken at 30 ns,
which is 25 ns after the edge as seen at the FPGA clock pin. The DDR byte of an
offload read at 25 MHz whose edge is at 5 ns is taken at 25 ns. A testbench
device model must put valid data at the FPGA pins at these instants (see the
device model section).

Command sequences
-----------------

All commands use RCA 1 where an address is needed (argument ``0x0001_0000``).
R1b commands wait for DAT0 to go high after the response, with the data timeout
as their limit.

Bring-up, after a reset of clk_mem, a restart or a device failure:

====  ==========================  ==============  ========  ==========================================
Step  Command                     Argument        Response  Check and next
====  ==========================  ==============  ========  ==========================================
1     ``emmc_rst_n`` low 10 µs,   \-              \-        clock stopped within one pin cycle of
      then high 200 µs                                      ``emmc_rst_n`` falling, CMD and DAT
                                                            released
2     80 clocks at 400 kHz        \-              \-        CMD high
3     CMD0 GO_IDLE_STATE          0               none      wait 8 clocks
4     CMD1 SEND_OP_COND           0x40FF_8080     R3        sent again 1 ms after each response
                                                            until OCR bit 31 is set, for at most
                                                            1 s (about 780 tries), then require
                                                            bits 30:29 = 10 (sector mode)
5     CMD2 ALL_SEND_CID           0               R2        CRC7 of the CID
6     CMD3 SET_RELATIVE_ADDR      0x0001_0000     R1
7     CMD7 SELECT_CARD            0x0001_0000     R1b
8     CMD6 SWITCH HS_TIMING = 1   0x03B9_0100     R1b
9     CMD13 SEND_STATUS           0x0001_0000     R1        no error bit and state tran, with
                                                            state prg polled within the data
                                                            timeout
10    clock to 50 MHz             \-              \-
11    CMD8 SEND_EXT_CSD           0               R1        one block on DAT0 in 1-bit SDR, keeps
                                                            bytes 192, 196 and 212-215, requires
                                                            DEVICE_TYPE (196) bit 2 (DDR52)
12    CMD6 SWITCH BUS_WIDTH = 6   0x03B7_0600     R1b       8-bit DDR
13    CMD13 SEND_STATUS           0x0001_0000     R1        as step 9, then ready
====  ==========================  ==============  ========  ==========================================

Write of one command, with the device in tran:

====  ==========================  ==============  ========  ==========================================
Step  Command                     Argument        Response  Check and next
====  ==========================  ==============  ========  ==========================================
1     CMD25 WRITE_MULTIPLE_BLOCK  lba             R1        no error bit, no retry
2     data blocks                 \-              \-        each block: CRC status 010, busy ends
                                                            within the data timeout
3     CMD13 SEND_STATUS           0x0001_0000     R1        no error bit and state rcv (prg is
                                                            polled), then ok, and the write
                                                            stays open at ``lba + blocks``
====  ==========================  ==============  ========  ==========================================

While the write is open the device waits in rcv for its next block, and
``emmc_cmd_ready`` is high. What the controller does depends on what comes
within 100 clk_mem cycles of the completion:

* a write at the open LBA: steps 2 and 3 at once, and the write stays open
  behind it,
* a read, a write elsewhere, or a restart: the closing sequence below, then the
  command from the device in tran,
* a command with zero blocks: its failed completion at once, then the closing
  sequence,
* nothing: the closing sequence, then ready.

Closing an open write:

====  ==========================  ==============  ========  ==========================================
Step  Command                     Argument        Response  Check and next
====  ==========================  ==============  ========  ==========================================
1     CMD12 STOP_TRANSMISSION     0x0001_0000     R1b       after a good response wait for DAT0
                                                            high, a bad or missing one is left to
                                                            step 2
2     CMD13 SEND_STATUS           0x0001_0000     R1        no error bit and state tran (prg is
                                                            polled within the data timeout)
====  ==========================  ==============  ========  ==========================================

If the device does not return to tran, a command taken while the write was open
completes as failed without touching the bus, and bring-up starts from step 1,
as after a failed recovery. With nothing taken, the controller goes to bring-up
in the same way, which counts as a failure toward the dead limit.

The ring offers a device's next frame within a few cycles of a completion when
one is queued, and its device pointer makes that frame follow on the device, so
under load every frame after the first continues the write. The window of 100
cycles is much longer than that and much shorter than a block, so it never
delays a frame that was not yet queued by more than the closing sequence, about
4.5 µs. The open write is not a predefined transfer, because the block count
of a write that goes on with whatever the ring queues is not known when it
starts. A write is therefore ended by CMD12, and CMD23 is not used for writes.

An offload read is CMD23 with the block count, CMD18 READ_MULTIPLE_BLOCK at
``lba``, the blocks, and CMD13 requiring no error bit and state tran. The data
receiver is armed before CMD18 goes out, because the first block may start
while the response is still on CMD. Each block must arrive within the data
timeout of the previous one. The predefined block count ends the read, so no
CMD12 is sent after a good read.

Recovery, after any failed step of a write or read:

====  ==========================  ==============  ========  ==========================================
Step  Command                     Argument        Response  Check and next
====  ==========================  ==============  ========  ==========================================
1     CMD12 STOP_TRANSMISSION     0x0001_0000     R1        a missing response is expected when the
                                                            device is already in tran
2     CMD13 SEND_STATUS           0x0001_0000     R1        see below
====  ==========================  ==============  ========  ==========================================

After the recovery CMD13 the controller goes on according to the state it read,
and the command completes as failed at the time given under Error handling:

* tran: ready for the next command.
* prg: CMD13 again until the data timeout has passed since the first CMD12,
  then bring-up from step 1.
* data or rcv: CMD12 once more, and bring-up from step 1 if the state stays.
* anything else, or no answer after the retries: bring-up from step 1.

The card status error bits checked are 31 to 26, 24 to 19, 16 and 7 (mask
``0xFDF9_0080``). Step 2 of the recovery looks at the state field (bits 12:9)
only, because the status read there may carry ILLEGAL_COMMAND from a CMD12 that
found the device in tran.

Commands and responses
----------------------

A command is 48 bits, sent MSB first: start bit 0, transmission bit 1, six index
bits, 32 argument bits, CRC7 and end bit 1. CRC7 uses x^7 + x^3 + 1 with a zero
start value over the first 40 bits. The controller releases CMD at the falling
edge that ends the end bit.

===========  ====  ===========================================================
Response     Bits  Checked
===========  ====  ===========================================================
R1, R1b      48    start and transmission bits 0, index equal to the command,
                   CRC7 over the first 40 bits, end bit 1
R2           136   first 8 bits ``00111111``, CRC7 over bits 127:8 equal to
                   bits 7:1, end bit 1
R3           48    bits 47:40 ``00111111``, bits 7:0 all ones, no CRC
===========  ====  ===========================================================

The start bit of a response must come within 64 clocks (NCR) of releasing the
line, counting only samples in which the controller no longer drove CMD.
Otherwise the response has timed out. After every response, time-out or
unanswered command the controller lets 8 clocks pass (NCC) before the next
command. A response that times out or fails a check is retried up to three
times (CONFIG bits 31:28) for every command except CMD2, CMD8, CMD12, CMD25 and
CMD18, whose repetition would not be safe or useful.

DDR52 data format
-----------------

This section follows our reading of the dual data rate mode of the JEDEC eMMC
standard, and the testbench device model follows this section. In particular,
that the start and end bits last a whole clock and that the CRC status token
and busy stay single data rate are assumed.

A block is 512 bytes, and the byte order on the bus is the order in memory.
Word ``w`` of ``frame_data`` or ``emmc_rd_data`` carries bytes ``4w`` to
``4w+3``, byte ``4w`` in bits 7:0. In DDR mode byte ``2k`` is on the rising edge
and byte ``2k+1`` on the falling edge of clock ``k`` of the block. Each DAT line
has two CRC16s (x^16 + x^12 + x^5 + 1, zero start value, MSB first), one over
the bits it carries on rising edges and one over those on falling edges.

Write block, counted in ticks (pin cycles at 50 MHz) from the start bit:

=========  ============================================================
Ticks      DAT[7:0]
=========  ============================================================
-1         all lines driven 1 (falling edge before the start bit)
0, 1       start bit, all lines 0 for one clock from a rising edge
2-513      bytes 0 to 511
514-545    CRC: on rising ticks bit 15, 14, ... of each line's rising
           CRC, on falling ticks the same of its falling CRC
546, 547   end bit, all lines 1 for one clock
548        lines released
=========  ============================================================

The lines are driven high for the half clock before the start bit because the
output enables, unlike the data, are not placed in the I/O cells by nextpnr and
reach the pins a few nanoseconds later. The half clock of driven ones hides that
delay from the start bit.

The device answers on DAT0 in SDR with a CRC status token: start bit 0, three
status bits and end bit 1, sampled on rising edges. The controller looks for the
start bit in the 16 clocks after releasing the lines (the device is assumed to
start it 2 clocks after the end bit, NCRC). ``010`` accepts the block, and
anything else (``101`` is a CRC error) fails the write. DAT0 then stays low
while the device programs. The controller ignores DAT0 for the 2 clocks after
the token's end bit and then waits for DAT0 high, for at most the data timeout.
It sends the next start bit after at least 2 more idle clocks (NWR), and only
when a whole block is waiting in its FIFO, so a block never stalls on the
bus.

Read blocks have the same layout, sent by the device. The controller finds the
start bit as an all-zero byte taken on a rising edge, takes the next byte as
the second half of the start bit, and then 512 data bytes and 32 CRC beats.
During the CRC beats each CRC16 is shifted out MSB first, as on a write, and
compared with the bit that arrives for it. The block counts as good only if no
bit differs and both end-bit beats read ``0xFF``. A good block is committed to
the FIFO at once. A bad one is dropped from it and fails the read.

One FIFO of 512 words (four blocks) carries the data of writes and of reads,
because a command either writes or reads and the FIFO is empty before the next
command is taken. While the controller waits for a read start bit and fewer
than 136 words are free, it stops the device clock, and it restarts it when
room is back. The decision is registered, so the clock stops one clk_mem cycle
after the condition. Inside a block it stops the clock only if fewer than 8
words are free, which happens only when a start bit arrived in the few
clocks already under way when the first rule stopped the clock. The device is
assumed to tolerate a clock held at any point of a read, as the standard allows
for host flow control. The data timeout does not run while the clock is
stopped.

The EXT_CSD block of bring-up is read at 50 MHz in 1-bit SDR mode: start bit on
DAT0, 4,096 data bits (each byte MSB first), one CRC16 over them and the end
bit. Its CRC is checked bit by bit in the same way.

Frame header bytes
------------------

A write command carries one frame. As word 8 of the command (header bytes 32 to
35) enters the FIFO, the controller replaces it with its own value:

=======  ===========================================================
Bits     Value
=======  ===========================================================
0        ``DEVICE``
7:1      0
15:8     write attempts of this frame on this device
31:16    0
=======  ===========================================================

The attempt count is 1 for a first write. It counts one further attempt each
time the new write command names the same slot as the previous write command
and that one failed, and it saturates at 255. A frame moved to the other device
starts there at 1, and the ring marks the move in header flag bit 6. The
header CRC leaves these bytes out, so nothing else changes.

Error handling
--------------

Every failure of a command ends in the recovery sequence and one failed
completion. The controller counts consecutive failures, including failed
bring-ups, and clears the count on every good command or good bring-up. When it
reaches the dead limit (CONFIG bits 27:24, default 3) the controller raises
``emmc_dead``, stops the device clock and takes no more commands until the host
writes the restart bit. A failed recovery, or a failed bring-up below the limit,
starts bring-up again, during which ``emmc_ready`` is low.

=====  ==================  ========================================================
Code   Name                Cause
=====  ==================  ========================================================
0      none
1      response timeout    no start bit within NCR
2      response bad        start, transmission, index, CRC7 or end bit wrong
3      status              card status error bit set
4      CRC token           CRC status other than 010
5      token lost          no CRC status within 16 clocks
6      busy timeout        DAT0 low longer than the data timeout
7      read timeout        no read start bit within the data timeout
8      read CRC            read CRC16 or end bit wrong, or EXT_CSD CRC wrong
9      OCR timeout         OCR bit 31 not set within 1 s
10     no DDR52            EXT_CSD DEVICE_TYPE bit 2 clear
11     state               device not in the expected state, or not in sector mode
12     no blocks           command with zero blocks
=====  ==================  ========================================================

A device that stops answering is reported within a bounded time. Each try of a
command takes at most 48 + 1 + 64 + 8 = 121 clocks plus a few sample delays,
about 2.5 µs at 50 MHz. A write from ready sends its one CMD25, then CMD12 and
four tries of CMD13. A write taken while the previous one is open sends the
closing CMD12 and four tries of CMD13. Either way the error code shows in STATUS
within about 15 µs of the command. The failed completion (FAILED and the
consecutive-failure count) comes only once the frame's words have been taken,
about 330 µs after the command for a frame, because a write takes all of them
also when it fails. For a device that holds DAT0 low, the frame's remaining
words are taken only from the recovery's CMD12 on, which comes one data timeout
after the busy began. The failed completion then comes about 310 µs after that
CMD12 for a frame, or at the end of the recovery's polling, about twice the data
timeout after the busy began (0.5 s with the default of 250 ms), if that is
later. A failed
bring-up takes about 1.8 ms (reset and waits 410 µs, CMD0 140 µs, four
unanswered CMD1 1.2 ms), so a silent device is dead about 3.9 ms after its first
failed command.

Registers
---------

Device ``i`` answers on word addresses ``0x2000 + 0x100 × i`` plus the offset
below. Unused offsets read zero, and writes to read-only registers are
ignored.

======  ============  ====  ====================================================
Offset  Name          Kind  Content
======  ============  ====  ====================================================
0x00    STATUS        R     bit 0 ready, 1 dead, 2 command active, 3 fast clock,
                            4 DDR bus, bits 12:8 step (table below), 19:16 last
                            error code, 31:24 consecutive failures
0x01    CONTROL       W     bit 0 restart (bring-up from step 1, clears the
                            failure count, taken when ready or dead, and after
                            closing an open write), bit 1 clear the counters at
                            0x08-0x10
0x02    CONFIG        RW    7:0 write half (1), 15:8 read half (2), 19:16 SDR
                            delay (6), 23:20 DDR delay (5), 27:24 dead limit (3),
                            31:28 retries (3)
0x03    DATA_TIMEOUT  RW    23:0 busy and read timeout in µs (250,000)
0x04    OCR           R     OCR from the last CMD1 that ended the loop
0x05    CARD_STATUS   R     card status of the last good R1 response
0x06    EXT_CSD       R     7:0 EXT_CSD_REV, 15:8 DEVICE_TYPE
0x07    SEC_COUNT     R     EXT_CSD SEC_COUNT, blocks on the device
0x08    WRITES_OK     R     good write commands
0x09    READS_OK      R     good read commands
0x0A    FAILED        R     failed commands
0x0B    CRC_ERRORS    R     bad responses, CRC tokens other than 010, bad read CRCs
0x0C    TIMEOUTS      R     response, token, busy and read timeouts (not those of
                            CMD12)
0x0D    RETRIES       R     commands sent again after a bad or missing response
0x0E    BUSY_TIME     R     µs with DAT0 busy after a block or an R1b response
0x0F    BRING_UPS     R     bring-up sequences started
0x10    BUSY_MAX      R     23:0 longest single busy period in µs
======  ============  ====  ====================================================

Defaults are in parentheses. The counters wrap at 2^32. A write to CONFIG takes
effect at once, so it should be made while the controller is ready and idle.

The counters, OCR and CARD_STATUS live in a 16-word distributed RAM, word ``w``
at offset ``w`` and BUSY_MAX in word 0. Register reads share its one read port
with a single incrementer, so some counters show an event a few cycles later
than it happened:

* OCR and CARD_STATUS are written in the cycle in which their response is
  checked.
* WRITES_OK, READS_OK and FAILED count a command in the cycle of its
  ``emmc_done_valid`` pulse, so a read that starts after the pulse sees it.
  When that cycle meets a read on the register bus or a running clear, the
  count waits like the other events below, and ``emmc_cmd_ready`` stays low
  until it has been made.
* Every other event is registered and then marks its word pending. A scan
  pointer walks the words, stops on each pending one until it has been
  counted, and serves BUSY_MAX in two visits (copy, then compare and write).
  An event is seen by reads that start 23 clk_mem cycles after it, plus one
  cycle for every read on the register bus in between.
* A clear through CONTROL bit 1 is one round of the scan, 16 cycles, during
  which the counters read zero and new events wait for its end. The round
  after a clk_mem reset clears OCR and CARD_STATUS as well.

Two events of one kind must therefore be more than 23 cycles apart, plus 16
during a clear and one for each bus read, or the second is lost. With the
defaults they are at least 100 cycles apart (one command, or one microsecond
of busy), and the register hub issues at most one request every four cycles.
A simulation check in the controller reports any lost event.

====  ====================  ====  ==========================
Step  Meaning               Step  Meaning
====  ====================  ====  ==========================
0     reset low             15    status after switch
1     reset wait            16    ready
2     power-up clocks       17    CMD23 of a read
3     CMD0                  18    CMD25 or CMD18
4     CMD1                  19    data blocks
5     OCR poll wait         20    CMD13 after the blocks
6     CMD2                  21    recovery CMD12
7     CMD3                  22    recovery CMD13
8     CMD7                  23    completion
9     switch HS_TIMING      24    bring-up failed
10    status after switch   25    dead
11    clock to 50 MHz       29    write open
12    CMD8                  30    CMD12 closing a write
13    EXT_CSD data          31    CMD13 after closing
14    switch bus width
====  ====================  ====  ==========================

Steps 26 to 28 never show, because STATUS gives the step that a command
belongs to while it is on the bus.

Reset
-----

A clk_mem reset clears the whole controller at once. While it is asserted the
CMD and DAT pins are released, the device clock stops and ``emmc_rst_n`` is low,
and ``emmc_cmd_ready``, ``frame_ready``, ``emmc_rd_valid`` and
``emmc_done_valid`` are low. A command in progress is lost without a
completion, so the ring keeps its frame. After the reset the controller runs
bring-up from step 1, and CMD0 returns the device to idle from whatever it was
doing, which also ends a write left open. Frames completed in that write had
their CMD13 before the reset. ``emmc_rst_n`` resets the device only if its RST_n function is enabled in
EXT_CSD, which the controller never sets because that field can be written once
only. The first command can be taken as soon as ``emmc_ready`` rises, typically
3 to 5 ms after the reset, or up to about 1 s with a device that is slow to
finish its power-up (OCR loop).

I/O timing budget
-----------------

Every figure in this table comes from outside the design and is assumed. The
device figures are our reading of the JEDEC eMMC Electrical Standard (version
5.1), bus timing of the high-speed and HS DDR modes. The FPGA figures are our
estimates for I/O cells of the ECP5 grade 8 with LVCMOS33 and fast slew, and
have not been taken from a timing report, because nextpnr does not time paths
to pins.

====================================================  ================  =======
Figure                                                Value             Source
====================================================  ================  =======
tCO, clk_mem edge to pad, ODDRX1F and I/O register    3.0 to 5.5 ns     assumed
skew between two outputs of one device group          0.5 ns            assumed
clk_mem duty cycle error                              ±0.2 ns           assumed
IDDRX1F setup / hold to the clk_mem edge              0.5 / 1.0 ns      assumed
trace delay, each way                                 0.3 to 1.0 ns     assumed
trace mismatch within one device                      0.1 ns            assumed
device input setup / hold, CMD (tISU, tIH)            3.0 / 3.0 ns      assumed
device input setup / hold, DDR data                   2.5 / 2.5 ns      assumed
device output delay, CMD and SDR DAT0 (tODLY)         13.7 ns at most   assumed
device output hold, CMD and SDR DAT0 (tOH)            2.5 ns at least   assumed
device output delay, DDR data (tODLYddr)              1.5 to 7.0 ns     assumed
====================================================  ================  =======

**Towards the device.** Clock and data leave through the same kind of I/O cell
on the same clk_mem, so only their differences count: output skew 0.5 ns, duty
cycle error 0.2 ns and trace mismatch 0.1 ns, 0.8 ns in all.

==========================  =======  ========  ========  ========
Path at 50 MHz              Nominal  Worst     Required  Margin
==========================  =======  ========  ========  ========
DDR data setup              5.0 ns   4.2 ns    2.5 ns    1.7 ns
DDR data hold               5.0 ns   4.2 ns    2.5 ns    1.7 ns
CMD setup                   15.0 ns  14.2 ns   3.0 ns    11.2 ns
CMD hold                    5.0 ns   4.2 ns    3.0 ns    1.2 ns
==========================  =======  ========  ========  ========

**Towards the FPGA.** Here the whole loop counts. Take the tick's pin cycle to
start at 0 ns, so the clock edge leaves the FPGA at 5 ns + tCO. Data launched by
that edge is valid at the FPGA pins from 5 ns + tCO max + two traces max +
output delay max, until the next edge of the same kind (after ``T``) at 5 ns +
``T`` + tCO min + two traces min + output hold min. The sample must lie 0.5 ns
after the first and 1.0 ns before the second.

=======================  =====  =======  =======  ======  ===========  ==========
Samples                  T      Valid    Until    Taken   Setup slack  Hold slack
=======================  =====  =======  =======  ======  ===========  ==========
CMD, DAT0 at 50 MHz      20 ns  26.2 ns  31.1 ns  30 ns   3.3 ns       0.1 ns
DDR data at 50 MHz       10 ns  19.5 ns  20.1 ns  none    \-           \-
DDR data at 25 MHz       20 ns  19.5 ns  30.1 ns  25 ns   5.0 ns       4.1 ns
CMD, DAT0 at 25 MHz      40 ns  26.2 ns  51.1 ns  30 ns   3.3 ns       20.1 ns
=======================  =====  =======  =======  ======  ===========  ==========

At 50 MHz the DDR window is 0.6 ns wide where the IDDRX1F needs 1.5 ns, so DDR
reads at 50 MHz do not close over these ranges with any fixed sample, and
reads run at 25 MHz by default. CONFIG can set a read half of 1 with a DDR delay
of 4 (20 ns) on a board whose delays have been measured. The CMD hold slack of
0.1 ns at 50 MHz is thin. It rests on the minimum tCO and trace figures, and a
measured board should confirm it. At 400 kHz the sample is 1,245 ns after the
rising edge, which leaves more than 1 µs on either side.

Sustained rate
--------------

The bus carries 100 MB/s at its peak, one byte on each edge of 50 MHz. A write
block takes 548 ticks on the bus (5.48 µs). With the CRC status, the ignored
busy samples and NWR, a block costs about 576 ticks before any programming time
of the device, 88.9 MB/s. That is far above the 40.456 MB/s that each device
must deliver to carry the recording, so the device's own programming rate is
the limit, and the controller must add nothing to it between frames.

We take a device of sustained rate ``R`` to end the busy period of each block no
earlier than 512 bytes at ``R`` after the end of the busy period before it, as
the testbench's device model does. A frame of 128 blocks then takes 1,618.2 µs
at 40.5 MB/s, against the 1,619.95 µs per frame and device that the recording
allows (65,536 bytes at 40.456 MB/s). That leaves 1.8 µs per frame, or 1.5 µs
in the device model, whose busy periods end 2 ns late.

With one predefined write per frame the device's clock for a frame started only
at the end of the CMD25 response. A trace of ``make tb-mem-full`` at 40.5 MB/s
on that design (commit 80073a9) shows where the time between the last busy
period of one frame and that start went:

=================================================  =========
Step                                               Time
=================================================  =========
CMD13 after the last busy period ends              1.07 µs
response, NCC, completion, dispatch, CMD23         2.30 µs
response, NCC, CMD25                               2.22 µs
CMD25 response                                     1.00 µs
total                                              6.59 µs
=================================================  =========

Even a single command per frame, about 2 µs with its response, does not fit in
1.5 µs. This is why a write stays open across frames. The device then times the
first block of a frame from the end of the last busy period of the frame
before, and all the controller does between the frames falls inside that
block's 12.64 µs at 40.5 MB/s:

=================================================  =========  =========
Step                                               Usual      Worst
=================================================  =========  =========
CMD13, response and NCC, completion                2.2 µs     2.2 µs
dispatch by the ring                               0.1 µs     0.1 µs
first SDRAM burst of the frame into the FIFO       1.4 µs     5.5 µs
NWR and start bit                                  0.1 µs     0.1 µs
block on the bus and CRC status                    5.6 µs     5.6 µs
least busy period of the device model              0.2 µs     0.2 µs
total                                              9.6 µs     13.7 µs
=================================================  =========  =========

Both columns come from the cycle counts of the units. The worst case has the
first read of the frame queued behind an access under way, a refresh, a framer
burst and the other reader's burst (552 clk_mem cycles). That block then ends
1.1 µs late, which still leaves a frame within its 1.5 µs. A record burst on
top can add another 1.35 µs, but the record builder writes a burst only about
every 0.6 ms, so this cannot come at every frame. The device model reports the
least time by which any block was ahead of its rate. In the run of
``make tb-mem-full`` recorded in ``runs/storage_40_5.md`` it was 1.08 µs at
40.5 MB/s, so no block of that run came late.

The first frame of a write, after the ring ran empty, still pays for CMD25
before its blocks, and the closing CMD12 and CMD13 follow the write. A device
spends that time only when no frame was waiting for it.

An offload read runs at 25 MHz DDR, 50 MB/s at the peak and about 46 MB/s with
the block gaps, more than the host port.

Device model for the testbench
------------------------------

The eMMC device model of the top-level testbench is written from this section.
It must behave as follows, with every figure here a setting of the model:

* Board delays: the model sees every FPGA pin 6 ns late (tCO 5 ns plus 1 ns of
  trace), clock and data alike, and the FPGA sees the model's outputs 1 ns late.
  It drives CMD and SDR DAT0 8 ns after a rising edge and DDR data 4 ns after
  each edge. With these delays the default SDR and DDR delays sample inside the
  valid windows.
* Commands: it checks the start, transmission and end bits and the CRC7 of every
  command and counts any error. It answers the commands of the sequences above
  after NCR of 2 clocks with correct CRC7, keeps the device state (idle, ready,
  ident, stby, tran, data, rcv, prg) and returns it in R1.
* Bring-up: it answers CMD1 with OCR bit 31 clear for a settable number of
  tries, then ``0xC0FF_8080``. It returns an EXT_CSD with DEVICE_TYPE
  ``0x57``, a settable SEC_COUNT and EXT_CSD_REV 8. It records HS_TIMING and
  BUS_WIDTH.
* Writes: after CMD25 it takes blocks until CMD12, or exactly the number set by
  a CMD23 before it. It checks all sixteen CRC16s and the end bit of each block,
  answers with the CRC status token 2 clocks after the end bit, and holds DAT0
  low until 512 bytes at the set sustained rate after the end of the previous
  busy period of the write (of the CMD25 response for the first block), but for
  at least 200 ns. It stores good blocks and keeps the least time by which a
  block's token plus 200 ns came ahead of that end.
* Reads: after CMD23 and CMD18 it sends the stored blocks with their CRCs,
  starting 2 clocks after its response, and follows the clock when it stops.
* CMD12 and CMD13 are answered at any time, also during a transfer, and CMD12
  ends a transfer.
* Bus rules: it flags a command that starts within 74 clocks of the end of its
  reset or within 8 clocks of the previous response (NCC), a write block that
  starts within 2 clocks of the end of the previous busy period (NWR), DDR data
  before BUS_WIDTH is 6, and a clock above 400 kHz before HS_TIMING is 1.
* Injected faults: a wrong CRC7 in a response, a missing response, a negative CRC
  token on block ``n``, a lost token, a busy period that never ends, a wrong read
  CRC on block ``n``, and a device that stops answering altogether.

The testbench checks at least these:

* the bring-up sequence and its arguments, in order,
* every written block against the frame words, with header bytes 32 to 35
  replaced,
* ``emmc_done`` with ok or failed for each injected fault,
* writes at following LBAs under one CMD25, one of them failing inside the open
  write, and the CMD12 that closes it,
* the attempt count of a repeated slot,
* that a failed read delivers only whole good blocks,
* ``emmc_dead`` after three failures with a silent device, within its time
  bound,
* a restart, and the register values,
* a clk_mem reset in the middle of a write, with a command offered in the first
  cycle after ``emmc_ready`` rises again.

Resources and timing
--------------------

``make synth-emmc`` synthesizes one controller alone, and ``make emmc-pnr``
places and routes it on the balls of device 0 inside a harness that feeds the
ring side from a shift register and folds the outputs into one flip-flop. The
I/O cells need real pins, so the unit cannot be placed out of context. The run
record of the place and route has the history of these figures, and the
figures below come from ``runs/storage_40_5.md`` (``make emmc-pnr
EMMC_FREQ=133``, and ``EMMC_SPEED=7 EMMC_FREQ=100`` for grade 7).

=====================  ======================================================
Figure                 Result
=====================  ======================================================
LUT4                   1,637
CCU2C (two LUTs each)  171
flip-flops             1,330
distributed RAM        8 TRELLIS_DPR16X4 (the statistics words)
block RAMs             1 (DP16KD)
packed cells           2,152 TRELLIS_COMB with the harness (about 30 of them
                       the harness)
I/O cells              9 IDDRX1F, 1 ODDRX1F, 9 output registers
clk_mem, grade 8       139.9, 140.5, 149.0 and 140.7 MHz (seeds 1 to 4), 100 MHz
                       needed
clk_mem, grade 7       121.5, 120.4 and 122.3 MHz (seeds 1 to 3)
=====================  ======================================================

The budget section allows 4,000 LUTs for the two controllers, 2,000 each.
Counting each carry cell as two LUTs the controller uses 1,979, of which 128
came with the open write (its LBA, adder and compare, the window and three
phases, ``runs/storage_40_5.md``). These counts
come from the present ``flow/synth.tcl``, which maps adders of up to 8 bits to
LUTs. Keeping the statistics in distributed RAM behind one incrementer took
about 480 packed cells off the controller, against 2,518 with a register and
an adder per counter.

What has been run
-----------------

The RTL is lint-clean under Verilator ``-Wall`` and Icarus and is read by Yosys
``read_slang`` (``make lint-emmc``). ``make tb-mem-emmc`` runs one controller
against the eMMC device model of the memory-side testbenches, and the recording
bench runs both controllers behind ``record_top``. Their cases and planted
faults are listed in the memory testbench document. ``make lint-emmc`` also
proves the carry chain of ``emmc_stat_adder`` equal to its behavioural branch
with Yosys SAT, and checks that the proof fails with one cell function
changed. ``make emmc-counter-plant`` drops the retry events in a copy of the
controller and requires the eMMC bench to report RETRIES wrong. The open write
and the rate it gives with frames queued are exercised by ``make tb-mem-emmc``
and ``make tb-mem-full``, recorded in ``runs/storage_40_5.md``.

No committed bench reads BUSY_TIME or BUSY_MAX or clears the counters through
CONTROL. Those were compared once with the register-per-counter controller in
a scratch copy of the eMMC bench that reads all seventeen registers at six
points, two of them after a clear, one of which fell inside a busy period. All
values were equal. Two error events of one kind in one cycle, which the
controller counts as two, did not occur in any bench. Hold times are not
reported by nextpnr, and nothing of the I/O timing has been measured on a
board.
