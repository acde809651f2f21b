Memory-side testbenches
=======================

The recording path, the eMMC controllers and the host port are checked against
device models that we wrote from the specification alone: an SDRAM, an eMMC
device, the USB FIFO bridge with a host on top, and the configuration flash. A
scoreboard reads every frame back from the eMMC models and compares it with
what entered the recording unit. The same models serve the top-level harness.
Everything runs in Verilator with ``--timing``, so the models can use real
delays.

Device models
-------------

Each model counts every fault it finds in ``errors`` and names the last one in
``last_error``. A bench fails on any non-zero count that it did not plant.

SDRAM
~~~~~

``tb/models/sdram_model.sv`` is a 512 Mbit device of 4 banks × 8,192 rows × 512
columns × 32 bits. It implements ACTIVE, READ, WRITE, BURST STOP, PRECHARGE
(single and all), AUTO REFRESH and LOAD MODE, bursts of 1, 2, 4, 8 and a full
page, the data mask with its read latency of two clocks, and CAS latency 3. These
are the timing rules it enforces. The figures marked in the recording section
are taken from there; the others are our assumption for a part of the
IS42S32160F class.

============================  ================================  =========
Rule                          Figure                            Source
============================  ================================  =========
tRCD, tRP, tWR                20 ns                             recording
tRFC                          70 ns                             recording
tRC                           70 ns                             recording
tRAS                          42 ns min, 100 µs max             assumed
tMRD                          2 clocks                          recording
power-up wait                 200 µs before the first command   recording
initialization                precharge, 2 refreshes, mode      assumed
mode word                     CAS latency 3, sequential order   recording
refresh                       at most 8 owed at 7.8125 µs each  assumed
============================  ================================  =========

The model also stands for the board between the FPGA and the device. Its clock
and every other input are taken to reach the device one clock-to-output time
and one trace later than the bench drives them, and read data come back one
trace later again. A read word is valid from tAC (6 ns) after the device's clock
edge until tOH (2.5 ns) after the next one. In between, the model drives a
poison word (0xBAD5BAD5) for a time widened by the setup and hold of the FPGA's
input registers (0.5 and 1.0 ns). A register that takes a word outside its
window therefore takes the poison word, and the bench's data checks fail.
``+sdram_corner`` selects the figures of the SDRAM budget.

======  =============  ==============  ===================================
Corner  Clock-to-out   Trace each way  Word 0 valid at the input register
======  =============  ==============  ===================================
slow    5.5 ns         1.0 ns          39.0 to 44.0 ns
fast    3.0 ns         0.3 ns          35.1 to 40.1 ns
zero    0              0               31.0 to 37.5 ns, no setup or hold
======  =============  ==============  ===================================

The times count from the clk_mem edge that launches the READ, with the SDRAM
clock rising at mid cycle as the benches drive it. The slow corner is the
default, and zero is the device without a board. Commands, addresses, masks and
write data are taken to leave with the clock-to-output of the clock itself, so
the device's own input setup and hold are not checked.

Missed refreshes matter only for data that is read afterwards. The model
therefore checks the refresh debt at every ACTIVE, and a new initialization
with refreshes owed drops the contents instead of failing. A row left open
beyond tRAS max and a full-page write burst cut by PRECHARGE ALL are held until
the next ACTIVE and dropped by a new initialization. This is what a clk_mem
reset does: the controller abandons its access with the row open and a
full-page burst still running, and initializes the device again about 2.5 µs
later. The recording specification counts the ring as lost, and the scoreboard
would find any damaged data that was used.

eMMC device
~~~~~~~~~~~

``tb/models/emmc_model.sv`` follows the device model section of the eMMC
specification, with the board delays inside it (6 ns to the device, 1 ns back,
outputs 8 ns after a rising edge for CMD and SDR DAT0 and 4 ns after each edge
for DDR data). It answers the commands of bring-up, writes, reads and recovery,
keeps the device state, checks every command's CRC7 and every block's sixteen
CRC16s, and stores good blocks, which ``read_block(lba)`` returns to a bench.

The sustained rate is set in ``write_rate_mbps`` (40 by default). A block
cannot end its busy period earlier than 512 bytes at that rate after the end of
the previous one, so the rate includes the bus time of the block. At 40 MB/s a
block takes 12.8 µs, and a 128-block frame 1,638 µs before the commands. The
bus rules it flags are a command within 74 clocks of the end of reset or within
8 clocks of a response (NCC), a write block within 2 clocks of the end of busy
(NWR), DDR data before BUS_WIDTH is 6, an identification clock above 400 kHz
before HS_TIMING is 1, and a clock above 52 MHz. Clocks are counted on falling
edges so that a count read at a rising edge never races that edge. The model
also keeps ``least_spare_ns``, the least time by which a block's CRC token plus
200 ns came ahead of the end of busy that the rate allows, so a bench can see
how close the controller runs to the device's own rate.

Faults are armed by the bench: a bad CRC7 in the next response, a missing
response, a negative CRC token or a lost token on block ``n``, a busy period
that lasts until CMD0, a bad read CRC on block ``n``, a stall on the next block
written (inside an open write the next command may never come),
``fail_writes(count, block)`` and ``set_dead(1)``. Bit errors on the wires are
planted through ``board_flip_cmd`` and ``board_flip_dat``. The rule limits are
variables, so a bench can tighten each one to see it fire.

USB host
~~~~~~~~

``tb/models/usb_host_model.sv`` is an FT232H-class bridge in synchronous 245
FIFO mode with its own 60 MHz clock. Its outputs change 5 ns after its clock
edge, and it takes a byte on an edge where RD# and RXF# were low, or WR# and
TXE# were low. TXE# and RXF# can be held high at random to load the bridge.
The clock can also be held back after configuration and started later with
TXE# low and, if a packet waits, RXF# low. On top sits a host that speaks the
packet protocol of the interface specification: WRITE, READ, FLASH and POLL
with their answers, LIVE and OFFLOAD packets in order with their counts, and
ERROR packets. Every packet from the image is checked for sync byte, length and
CRC-16.

Configuration flash
~~~~~~~~~~~~~~~~~~~

``tb/models/spi_flash_model.sv`` is a 128 Mbit SPI NOR flash in mode 0 with
4 KB sectors, 64 KB blocks and 256-byte pages. It takes READ, FAST READ, WRITE
ENABLE and DISABLE, READ STATUS, PAGE PROGRAM, the three erases and READ ID,
and flags an unknown opcode, any command but READ STATUS while busy, a program
or erase without write enable, a chip erase, and any write below 0x400000,
where the fallback image lives. Programs and erases are logged in order. Page
program takes 20 µs, sector erase 60 µs and block erase 150 µs, shorter than a
real part, which the updater's 2.7 s time-out does not notice.

Recording scoreboard
--------------------

``tb/scoreboard/rec_scoreboard.sv`` watches the clk_core inputs of
``record_top`` (every sample by tag, every record taken, every switch stamp) and
its live port. After a recording has drained, the bench reads each device from
LBA_START to LBA_NEXT a frame at a time, skips the frame at FAILED_LBA of a
device that was left out, and, when FRAMES_HELD is not zero, offloads every ring
slot and adds the frames whose numbers are missing. The scoreboard then applies
the reassembly rules of the interface specification:

* magic, version, header CRC-32, zero bytes, and the device named in bytes 32 to
  35 equal to the device the frame was read from,
* every sequence number at most once, and the numbers taken minus the frames
  found equal to the sample drops, record drops and held frames,
* on each device, numbers rising with the LBA except for frames with flag bit 6,
* every sample word equal to the sample driven at its tag,
* a sample frame that does not continue the previous one has flag bit 0, 2 or
  3, and after counted drops its tag is exactly the dropped frames further on,
* the frame holding the first sample after a switch stamp has flag bit 1,
* flag bits 4 and 5 and the δ in bytes 28 to 31 equal to a reference state
  that was driven, never to one older than that of an earlier frame,
* the records in record frames are the records taken, in order, and the LIVE
  stream is the same sequence less the records counted as live drops.

Where a scenario resets a clock domain, lost frames and records are allowed,
but everything that was recorded must still be right. The recording bench adds
the reset rules of the recording specification: ``rec_ready`` is low during a
clk_core reset and in the first cycle after it, no live record is offered in
the first two clk_mem cycles after a clk_mem reset, a register write three
cycles after it is taken, and no sample offered while either side is in reset,
or in the first clk_core cycle after, appears in any frame.

Host path
---------

``tb/unit/mem_host_path_tb.sv`` puts the recording unit behind the register hub,
the host bridge and the reset block, with the SDRAM and USB host models and no
eMMC devices, so that the host reaches the recording registers and the ring as
it does in the image. Resets come from the reset block, so DOMAIN_RESET resets a
domain as the reset plan says, and the power-on reset ends 1,024 clk_mem cycles
after the PLLs lock. The bench is built with 16,384-byte frames and all 1,024
slots, so the free list takes its full 1,024 cycles to build. An offload reads
slot 37, which the bench loads into the SDRAM model directly with a new pattern
for each offload, and every OFFLOAD packet is compared with the block it must
hold.

====================  ============================================================
Test                  Check
====================  ============================================================
strobes               the bridge's clock starts about 2 µs before the power-on
                      reset ends, with TXE# low and a READ waiting. WR#, RD#
                      and OE# are high before the first edge, no byte moves
                      until rst_usb_n rises, and the READ is answered
early_access          within 10 µs of the end of the power-on reset, while the
                      free list is still built, CONTROL, STATUS and HUB_STATUS
                      are read and LBA_START0 is written and read back.
                      ``recording`` must be clear and the write taken. The same
                      follows DOMAIN_RESET bit 1
offload_usb_reset     a whole offload, then DOMAIN_RESET bit 2 after 3 and after
                      17 packets, then a whole offload. Every packet holds one
                      whole block, the blocks follow each other, and after the
                      reset the offload goes on to the last block with packets
                      numbered from 0
offload_mem_reset     the same with DOMAIN_RESET bit 1 after 7 and after 20
                      packets. The offload stops after at most five more
                      packets (the 512 words of the queue and the packet on its
                      way), numbered on from those before
====================  ============================================================

Flip-flops without an initial value start at 0, as they leave configuration on
the FPGA, which Verilator does with ``+verilator+rand+reset+0``. The offload
tests run at the slow corner of the SDRAM model (reset of clk_usb) and at the
fast corner (reset of clk_mem), so they also check the read capture of the ring
from the host's side. A second build with 65,536-byte frames runs the same tests
with 128 blocks an offload.

Planted faults
--------------

``tb-mem-fail`` plants one fault per check and passes only if every bench
fails on its own plant. In the eMMC bench these are a bit error on CMD and on a
DAT line, a wrong expected word, and each bus rule tightened until the
controller breaks it. In the host bench they are a register changed behind the
host, a damaged LIVE record, a damaged offload word, and an attempt mark that
never reaches the flash, which must show up as the endless reload of case S1
of the design review. The scoreboard gets a wrong sample, a wrong record, two
frames out of order, a frame left unread, a gap flag removed, a sample
marked as offered in reset, a reference state left out and a damaged word
of an offload from a device.

Scenario files
--------------

The recording bench runs the scenario files of the recording specification. We
add these directives for our own cases (``tests/cases/mem_*.txt``):

==============================================  ================================================
Directive                                       Meaning
==============================================  ================================================
``config frame_bytes N``                        FRAME_BYTES of the build
``config device_rate R``                        sustained rate of both eMMC models in MB/s
``config sample_divider N``                     one sample every N clk_core cycles (2 is 40 Msps)
``step reset core|mem AFTER CYCLES``            reset one domain for CYCLES of its clock, AFTER
                                                samples into the next run
``step drive samples N``                        start driving N samples and go on at once
``step wait_built sample|record N``             wait until SAMPLE_BUILT or RECORD_BUILT is N
``step emmc D absent``                          device D never leaves its CMD1 loop, so it
                                                is never ready
``step emmc D stall US``                        the next block written to device D holds
                                                busy for US microseconds
``step live_ready 0|1``                         host takes live records or not
``step reference tcxo|ref valid|invalid D``     change the reference state and δ
``step wait US``                                wait
``expect attempts N``                           most write attempts in any header
``expect offload D N``                          offload N blocks from LBA_START of device D and
                                                compare them with the device, off_last on every
                                                128th word
``expect live_drops 0|nonzero``                 LIVE_DROPS
``expect flag NAME N``                          at least N frames with the flag (``gap``,
                                                ``stamp``, ``core_reset``, ``mem_reset``,
                                                ``moved``)
``expect frame_write_rate holds|short``         the two devices' frame write rate against
                                                the 80.911 MB/s of the recording, timed
                                                between good completions of frames that
                                                were already queued (taken within 1 µs of
                                                the device's previous good completion),
                                                at least four such frames per device
==============================================  ================================================

The protocol scenarios of the recording specification name no rate, and they
use rings of 4 to 6 slots. A sample frame needs two free slots, and a frame
write takes longer than a frame fill at 40 Msps even at the bus limit, so these
scenarios run with one sample every three clk_core cycles and 80 MB/s per device.
Our own scenarios use 64 slots at 40 Msps, and the full-size ones use 65,536-byte
frames and 1,024 slots at the device rates of the budget.

The stop scenarios (``mem_stop_order_*``) close both frame builders at once.
Samples flow at 40 Msps into a ring of 6 slots, and the stop is written 1 or
2 µs after a sample frame has been queued, while a reader still works in the
SDRAM. Device 1 is either absent, and the stop follows the first sample frame,
or stalled for 300 µs on its first frame, and the stop follows the second. Either
way the two frames closed by the stop both go to device 0, where the scoreboard
requires the sequence numbers to rise with the LBA. With samples still flowing
at the stop, the scoreboard accepts the loss of the samples from 520 before the
stop on, as the recording section allows, and requires every record taken
before the stop.

``tools/tb_mem.py`` reads the ``config`` lines of each scenario, builds the
bench with that FRAME_BYTES, RING_SLOTS and REFRESH_CYCLES, and runs it.

Running
-------

=========================  ==========================================================
Target                     What it runs
=========================  ==========================================================
``tb-mem``                 the six groups below
``tb-mem-short``           the same without the full-size host path, and with only
                           the protocol and stop scenarios, for CI
``tb-mem-sdram``           the SDRAM model's rules, each broken once, and its read
                           window at each corner
``tb-mem-emmc``            one controller against the eMMC model
``tb-mem-record``          every short scenario against record_top, both controllers
                           and the models, at the slow and at the fast corner
``tb-mem-host``            the host port from the USB bus: protocol, resets, flash
                           updates
``tb-mem-host-path``       the four tests of the host path bench
``tb-mem-host-path-full``  the same with 65,536-byte frames, outside CI
``tb-mem-fail``            planted faults, each of which must make its bench fail
``tb-mem-full``            full-size frames at 40, 40.5 and 40.7 MB/s, outside CI
=========================  ==========================================================

In ``tb-mem-short`` the protocol scenarios run at the slow corner and the four
stop scenarios (``tests/cases/mem_stop_order_*.txt``) at the fast corner.

Results are in the run record ``runs/tbmem-benches.md``.
