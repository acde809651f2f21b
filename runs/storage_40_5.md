# Storage rate at 40.5 MB/s per device

Run on the working tree of commit 80073a9 with the changes to
`rtl/emmc/emmc_ctrl.sv`, `tb/models/emmc_model.sv`, `tb/unit/mem_emmc_tb.sv`,
`tb/unit/mem_record_tb.sv` and the three `tests/cases/mem_full_size_*.txt`,
Verilator 5.046, on 22 December 2026. The figures "before" come from a clean
export of 80073a9 (`git archive`) run the same way.

    make tb-mem-full
    make tb-mem-short tb-mem tb-mem-fail lint-emmc emmc-counter-plant
    make synth-emmc synth-record
    make emmc-pnr EMMC_FREQ=133 EMMC_SEEDS="1 2 3 4"
    make emmc-pnr EMMC_SPEED=7 EMMC_FREQ=100 EMMC_SEEDS="1 2 3"
    make tb-top-short tb-icarus

## Cause

The recording needs 80.911 MB/s, 40.456 MB/s from each device, which is one
65,536-byte frame every 1,619.95 µs per device. The eMMC device model at
40.5 MB/s ends each block's busy period 12.644 µs after the one before (512
bytes at the rate, plus the 2 ns by which the model releases DAT0 late), so
128 blocks take 1,618.43 µs and leave 1.52 µs per frame. Each frame was its own
predefined write, and the model starts timing a write at the end of the CMD25
response, so everything between the last busy period of one frame and that
point was added to the frame. A trace of the device model (`+emmc_trace`) on
80073a9 at 40.5 MB/s, device 0, between its fifth and sixth frames:

    12726546000 emmc_model 0: CMD13 0x00010000 in state 4
    12728846000 emmc_model 0: CMD23 0x00000080 in state 4
    12731066000 emmc_model 0: CMD25 0x00000280 in state 4

| Step | Time |
|---|---|
| CMD13 after the last busy period ends | 1.07 µs |
| response, NCC, completion, dispatch by the ring, CMD23 | 2.30 µs |
| response, NCC, CMD25 | 2.22 µs |
| CMD25 response | 1.00 µs |
| total | 6.59 µs |

CMD25s were 1,625.02 µs apart, 1,618.43 µs of blocks and these 6.59 µs. A
single command with its response takes about 2 µs, more than the 1.52 µs
there is room for, so no trimming of the command sequence could have reached
40.5 MB/s while every frame was its own write.

## Fix

The controller writes with an open-ended CMD25 and leaves the write open after
the CMD13 that confirms a frame. A write command at the next LBA within 100
clk_mem cycles goes on with its blocks and no command, and anything else, or
nothing, closes the write with CMD12 and CMD13. The ring already gives each
device its frames at consecutive LBAs and offers a queued frame within a few
cycles of a completion, so the ring, the frame format and the ports are
unchanged. The CMD13, the dispatch and the SDRAM fetch of the next frame's
first block now lie inside the device's 12.64 µs for that block. Reads keep
CMD23 and CMD18.

## Bench

The old rate check timed each frame from command to completion while the ring
was nearly empty. With the bench's input of about 80 MB/s, which is below what
the pair can take, no frame was waiting when a write completed, so the new
controller would close every write and open the next, and the check would time
a case in which the devices have time to spare. What must hold is the rate
while frames are queued. The full-size scenarios now stall both devices for
8 ms on their first block, so that frames are queued for the rest of the run,
and the check takes the time between good completions of frames that were
taken within 1 µs of the device's previous good completion. It needs at least
four such frames per device and fails otherwise. 16 sample frames are driven
instead of 10.

The new check was run against the RTL of 80073a9 and fails there as it
should:

    device 0: 9 frame writes, 8 of them queued, 1625.02 us apart, 40.329 MB/s
    pair 80.659 MB/s against 80.911 MB/s of recording at 40.50 MB/s per device: short
    mem_record_tb mem_full_size_40_5 FAIL 1

The eMMC unit bench gets a stream of four writes at following LBAs with a
negative CRC token in the second, and checks the commands the device saw in
order (one CMD25, the recovery, a new CMD25 for the repeat, CMD13 after each
write and the closing CMD12 and CMD13). Its response faults now hit the CMD13
after the blocks, because CMD23 no longer precedes a write and CMD25 is never
retried. Against the RTL of 80073a9 the stream case fails with eleven messages.
The planted DAT fault now waits for a fall of DAT1, the first line that only a
block's start bit pulls low, because the CMD12 busy on DAT0 had made it land
outside a block (not caught in the first run of `tb-mem-fail`).

## Results

| `make tb-mem-full` | 40 MB/s | 40.5 MB/s | 40.7 MB/s |
|---|---|---|---|
| before, command to completion, ring nearly empty | 1,645.2 µs, pair 79.67 MB/s, short | 1,625.0 µs, pair 80.66 MB/s, short (listed miss) | 1,617.0 µs, pair 81.06 MB/s, holds |
| before, queued frames | | 1,625.02 µs, pair 80.659 MB/s, short | |
| after, queued frames | 1,638.66 µs, pair 79.987 MB/s, short | 1,618.43 µs, pair 80.987 MB/s, holds | 1,610.48 µs, pair 81.387 MB/s, holds |
| margin against 80.911 MB/s | -0.924 MB/s | +0.076 MB/s | +0.476 MB/s |
| least spare of a block (device 0 / 1) | 1.92 / 1.92 µs | 1.08 / 1.76 µs | 1.65 / 1.65 µs |

After the change the time between frames is exactly 128 times the model's
block period at every rate, so the controller adds nothing to a device that
the ring keeps busy. The least spare is the least time by which a block's CRC
token plus the model's 200 ns of busy came ahead of the end of busy that the
rate allows. It stayed positive in every run. On 80073a9, where every write
was one frame, it was 6.42 µs at 40.5 MB/s, so the smaller figures now come
from the frame boundaries, where the CMD13 and the fetch of the next frame
fall. The storage now holds from 40.46 MB/s per device, against 40.63 MB/s
before. At the assumed 40 MB/s it cannot hold, since 2 × 40 MB/s is below
80.911 MB/s whatever the controller does.

The other memory-side targets on the final files, one after another:

| Target | Result | Wall time |
|---|---|---|
| `make tb-mem-short` | pass (SDRAM, eMMC, 7 protocol and 4 stop scenarios, host, host path) | 373 s |
| `make tb-mem` | pass (20 scenarios at each SDRAM corner, host, host path at both sizes) | 515 s |
| `make tb-mem-full` | pass, figures above | 145 s |
| `make tb-mem-fail` | 9 eMMC, 4 host and 8 recording plants caught | 135 s |
| `make lint-emmc` | pass (Verilator, Icarus, Yosys, the adder proof and its failing copy) | |
| `make emmc-counter-plant` | caught ("RETRIES went from 0 to 0, two expected") | 15 s |

    dead after 3.54 ms
    model: 1035 commands, 18 writes, 176 blocks written, 14 read, 1014 responses

A silent device is still dead within the bound of the eMMC specification (3.55
ms before). Icarus refused a ternary of enum values in the new phase logic
("This assignment requires an explicit cast"), so those assignments carry a
cast to the phase type.

## Area and timing

`make synth-emmc`, one controller, `flow/synth.tcl`:

| Cell | Before | After |
|---|---|---|
| LUT4 | 1,541 | 1,637 |
| CCU2C | 155 | 171 |
| LUT4 + 2 × CCU2C | 1,851 | 1,979 |
| TRELLIS_FF | 1,290 | 1,330 |
| DP16KD | 1 | 1 |
| TRELLIS_DPR16X4 | 8 | 8 |

The controller grows by 128 LUT4 equivalents (6.9%) and 40 flip-flops: the
open LBA (32 flip-flops and a 32-bit adder of 16 carry cells), its 32-bit
compare, the window counter and three phases. It stays within the plan's
2,000 per controller, by 21. The recording unit is unchanged, `make
synth-record` gives 3,048 LUT4, 435 CCU2C and 2,615 flip-flops before and
after, so `make record-ooc` was not run.

`make emmc-pnr EMMC_FREQ=133 EMMC_SEEDS="1 2 3 4"` places at 100 MHz and passes
at 133 MHz. The grade 7 run is `make emmc-pnr EMMC_SPEED=7 EMMC_FREQ=100
EMMC_SEEDS="1 2 3"`.

| clk_mem, MHz | Before | After |
|---|---|---|
| grade 8, seeds 1 / 2 / 3 / 4 | 144.2 / 151.0 / 141.9 / 142.1 | 139.92 / 140.49 / 149.03 / 140.73 |
| grade 7, seeds 1 / 2 / 3 | 121.7 / 128.2 / 124.1 | 121.49 / 120.35 / 122.26 |
| TRELLIS_COMB with the harness | 2,038 | 2,152 |

Every grade 8 seed meets 133 MHz. The worst path of seed 1 (7.15 ns) runs from
the FIFO's word count through `emmc_rd_ready` and the completion logic into a
clock enable of the statistics, as before, and none of the new logic is on it.
The "before" column was run again on the export of 80073a9 and gave the
figures of the eMMC specification to the last digit.

## Top level

The device model's stall now holds busy on the next block written, where it
held the first block of the next write command. Inside an open write the next
command may not come for the rest of a recording, and the top-level testbench
fails if device 1 never takes the stall it arms 1 ms into its recording. The
memory-side scenarios arm their stalls between writes, where both rules pick
the same block, and their results did not change.

`make tb-top-short` and `make tb-icarus` were run on the export of 80073a9 with
only our files copied in, because other RTL in the working tree was being
changed at the time:

    tb_top: recording of 85 sample frames of 4096 bytes, tags 149913 to 319497, ring peak 21 slots
    tb_top: 86 frames written, devices 0 and 1 hold 408 and 280 blocks
    tb_top: PASS
    tb_icarus: PASS

Both targets exited 0 (327 s and 37 s), including their planted wrong runs.

## Not run, and weaknesses

* The rate rests on the device model's rule that a block may end its busy
  period one block time after the previous busy period of the same write. A
  real device that restarts its own timing at each block received, or that
  needs longer between blocks of an open write than within a predefined one,
  would lose part of the 1.52 µs. No real device was measured.
* A block's end of busy in an open write is taken as confirmation of the
  block, as before for a predefined write, and the CMD13 after each frame is
  read with the device in rcv. A device that keeps acknowledged blocks of an
  open write in a volatile buffer until CMD12 would lose up to a frame at a
  clk_mem reset or power loss. The old closing CMD13 read the device in tran.
* The worst-case SDRAM arbitration at a frame boundary (552 cycles, 1.1 µs
  late) and a record burst on top of it were not provoked by any bench. The
  runs have 15 frame boundaries per rate.
* The full-size runs hold the ring full of queued frames all the time. A
  steady recording at 40.5 MB/s over minutes, with the ring running empty and
  writes opened and closed, was not simulated.
* The record bench's `fail_writes` faults count CMD25s and blocks from the
  start of a write, which in a stream is no longer the start of a frame. The
  protocol scenarios still pass with the faults landing where they expect,
  but a fault aimed at a later frame of a stream would need the block count
  of the whole write.
* Whether `make tb-top-short` would have failed with the old stall rule was
  not tried.
* Not run: `make tb-top` (long runs), `make ci` as a whole, `make record-ooc`
  (the recording unit did not change), coverage, and any place and route of
  the whole image.
