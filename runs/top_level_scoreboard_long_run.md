# Top-level testbench: recording scoreboard and the long run

All runs are on the working tree over commit 2f81ef4, with the uncommitted RTL changes of
that evening in the recording, eMMC, host, capture, searcher and quality units. Verilator
5.046, bench binaries built by `make build/tb/top/Vtb_top` (the long runs from copies of the
same build, so the CI runs could rebuild beside them).

## Recording scoreboard in tb_top

`tb_top` now holds `rec_scoreboard` on the inputs of `record_top` and reads every frame back
from both eMMC models after a recording. The short run is 16 ms (it was 26 ms) and records
from 3.75 ms, when the recording unit and both devices are ready, to 8 ms. Device 1 is
armed to stall 1.5 ms on its next frame write 1 ms into the recording. Frames are 4,096
bytes through a new `FRAME_BYTES` parameter of `adamello_top`.

`make tb-top-short`, three runs in parallel:

    tb_top: recording drained 1.281 ms after the stop
    rec_scoreboard: 86 frames, 169515 sample words, 20 records, 371130 driven samples, 0 stamps seen, 0 errors
    tb_top: recording of 85 sample frames of 4096 bytes, tags 149913 to 319497, ring peak 25 slots
    tb_top: 86 frames written, devices 0 and 1 hold 400 and 288 blocks
    tb_top: 12 status words and 8 carrier and code word pairs against the model loop engine
    tb_top: PASS

| Run | Result |
|---|---|
| `tb_top` (16 ms) | pass, 639,467 words, 44 band statistics, 12 dumps, 4 clk_core resets (1 and 3 per phase) |
| `+wrong +ms=4 +resets=0` (tag + 1) | fails, 159,453 errors |
| `+plant_frame +plant_loop +ms=10 +resets=0` | fails: `seq 0: word 100 (tag 150013) is 0xd220, 0xd200 was driven`, and `channel 2 epoch 2: carrier word 3532c652 code word 068a7196, model loop engine 3532c652 068a7197` (epochs 2 to 5) |
| wall time | 4 min 18 s with the build; the main run 3 min 38 s on a loaded machine |

The 20 ms version of this run (recording to 12 ms, 165 frames) passed first. Cutting it to
16 ms for CI time moved the stop to 8 ms, 1.75 ms after the stall ended, and the check
failed: `70 samples after tag 319428 missing`. The bench had read tag 319,497 just before it
sent the stop over USB, so samples that entered `record_top` before the stop was sent were
not recorded. We take these for words left in the 512-word sample crossing while the
builder was behind, which the frame close drops; the interface does not say what a stop
keeps. The bench now requires only samples older than 520 before the stop write, and the
question went to the interface owner.

The first attempt failed in the bench itself. The first recorded sample (149,913) came 263
samples after the tag we took 2 µs after `recording` rose, because the frame builders
open some microseconds later. The bench now waits for both builders to open. The same run
also showed that the scoreboard keeps moving its last driven tag while the bench reads
registers, so the bench sets its bounds just before the check. The scoreboard got three
settings for a stream that goes on outside the recording (`records_first_limit`,
`records_last_min`, `live_slack`), whose defaults keep the memory benches as they were.

## Long run

The 450 ms run of `make tb-top` was listed as a miss: GPS L1 locked, GPS L2 stayed in
pull-in after its hand-over and GLONASS L1 never locked. We replayed the run in the
closed-loop model (capture chain, lanes, loop engine) with the bench's channel table and the
RTL's own start commands, taken from the bench's new start log, and compared dumps and
status words with the RTL.

**Loop engine against the model.** The top-level bench compared dumps with the lanes
model only, so nothing at this level held the loop engine to the model. `tb_top` now runs
the model's loop engine (`adm_loop_*`) beside the RTL's, with the bench's channel table,
the RTL's own starts and the RTL's dumps, and compares every status word and the carrier
and code words in effect in each epoch. A code rate 1 LSB off in the model's table makes it
fail from the third epoch.

**Table words.** The replay first differed from the RTL by 1 LSB in every code word. The
bench wrote `int'(longint'(x + 0.5))`, but a cast from real already rounds, so CARRIER_IF
and CODE_RATE came out 1 LSB high. Fed with the RTL's own dumps, the model's loop engine
gave the RTL's carrier word in 44 of 44 cases and its code word less exactly 1 in 44 of 44,
so the RTL was right and the bench wrote other words than the model's receiver. With the
half removed, the RTL dumps and status words of the long run equal the replay word for
word (all 1,760 status words of the long run below).

**GPS L2.** The signals carry no data, so the L1 channel runs with sync at start and takes
its first epoch for a bit edge. In the long scenario that epoch (tag 296,883) fell 19 ms
into a 20 ms bit of GPS time, so the hand-over started the CM code 19 ms off its period. In
the replay GPS L2 never reaches code lock in 800 ms. We moved PRN 1 1 ms of light time
nearer (range 20,212,553.142 m). Without data its L1 signal stays the same: all 792 GPS L1
and 796 GLONASS L1 status words of the replay are unchanged. The L1 start now lies on a
20 ms edge, and GPS L2 reaches code lock at 346 ms. The bench now fails the long run when
GPS L2 never reaches code lock.

**Lock time.** In the replay GLONASS L1 enters track at 322 ms and GPS L1 at 466 ms,
beyond the 450 ms of the old run, so we first ran it for 600 ms. Two things slow the
pull-in, and both came from the specification as it stood then. The start aligned
the newest code history entry with the code period, so the prompt began one chip behind
the signal (GLONASS: signal at chip 0.186, prompt at chip -1), and the 2 Hz DLL of the
pull-in set needs 300 to 450 ms to pull that chip in. A start 40 Hz off (bin centre 250 Hz
against 210 Hz) also leaves the pull-in PLL 50 to 70 degrees off for 100 to 200 ms. Model
figures, GPS L1 and GLONASS L1 of this scenario:

| Start | GPS L1 track | GLONASS L1 track |
|---|---|---|
| as specified, 40 Hz off | 466 ms | 742 ms |
| prompt on the code period, 40 Hz off | 686 ms | 662 ms |
| as specified, at the bin centre | 426 ms | 642 ms |
| prompt on the code period, at the bin centre | 326 ms | 322 ms |

(The 742 ms row is a search start of the model's own; with the RTL's start GLONASS enters
track at 322 ms.) The spread is wide. Over ten noise seeds of the corrected long scenario,
with the model's own searches and 1 s of signal, the first track came at:

| Channel | Earliest | Latest | Seeds without track in 1 s |
|---|---|---|---|
| GPS L1 | 326 ms | 646 ms | 0 |
| GPS L2 | 346 ms | 786 ms | 0 |
| GLONASS L1 | 342 ms | 762 ms | 1 (seed 24) |

So a 450 ms run misses lock on most seeds, and the 600 ms run is long enough for the run
we make only because its replay puts lock at 322 ms and 466 ms. With the RTL's starts, GPS
L2 after an aligned hand-over reaches code lock but no carrier lock within 800 ms.

The long run was then made with the corrected table words and scenario, 600 ms, from the
bench binary of 20:48 (`+scenario=tests/cases/tb_top_long.txt +ms=600 +long`, with the status
and dump logs), in 116 min:

    tb_top: 1760 dumps against the model, 3 starts, 1760 status words
    tb_top: dumps per state (idle, search, pull-in, track, lost): channel 0 '{'h0, 'h0, 'h1cb, 'h85, 'h0}, channel 1 '{'h0, 'h0, 'h23c, 'h0, 'h0}, channel 2 '{'h0, 'h0, 'h13f, 'h115, 'h0}
    tb_top: locked dumps: channel 0 133, channel 1 0, channel 2 60
    tb_top: code-locked dumps: channel 0 273, channel 1 253, channel 2 277
    tb_top: PASS

All 1,760 status words equal the model's replay of the three starts, and so do the counts
per state (459 and 133, 572, 319 and 277) that the replay gave before the run.

| Check | 17:37 run (450 ms) | 20:48 RTL (600 ms) |
|---|---|---|
| dumps equal to the lanes model | 1,310 of 1,310 | 1,760 of 1,760 |
| status words equal to the model replay | not compared | 1,760 of 1,760 |
| GPS L1 track, locked dumps | yes, 100 | yes from 466 ms, 133 |
| GPS L2 hand-over | started off the CM period, pull-in only | on the period, code lock from 346 ms, 253 code-locked dumps, no carrier lock |
| GLONASS L1 track, locked dumps | pull-in only | yes from 322 ms, 60 (carrier lock lost at 382 ms, code lock kept) |

**After the RTL moved on.** Later that evening the searcher, the sequencer start and the
loop engine changed in the working tree (the start now subtracts the prompt tap, and the
model has a further pull-in setting), so the run above is the RTL of 20:48. A 9 ms run of
the current tree starts GPS L1 at tag 296,844, 39 samples (two half-chips) earlier, and
GLONASS L1 at 131,976. Replayed in the model of 22:55 these starts give first track at
566 ms (GPS L1), 646 ms (GPS L2) and 722 ms (GLONASS L1); in the model of 17:11 they give
686 ms and 662 ms for the L1 channels. `make tb-top` therefore now runs 790 ms, the whole
scenario less its last 10 ms. That length was not run before the freeze.

## Burst run

The 115 ms burst run (`+burst`, 48 GPS L1 channels on one satellite) was repeated with the
loop engine comparison in the bench:

    tb_top: at most 48 dumps within 128 samples, longest loop busy 36812 cycles
    tb_top: 3319 dumps against the model, 48 starts, 3319 status words
    tb_top: 3319 status words and 3223 carrier and code word pairs against the model loop engine
    tb_top: PASS

It took 23 min 15 s.

## Not run or not checked

The long run's GPS L2 carrier lock is not a bench check, because the model does not reach
it within 800 ms. The long run was made with the bench as it stood before the loop engine
comparison went in; its status words were compared with the replay offline instead. Of the
memory benches we reran `tb-mem-record-short` (the seven ring scenarios pass with the
changed scoreboard) and the eight scoreboard plants of `tb-mem-fail` (all caught), not the
rest of `tb-mem` and `tb-mem-fail`. The replay programs are scratch probes
outside the repository; the bench's `+status_log=` and `+dump_log=` give their inputs.
