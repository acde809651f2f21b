# Code NCO at whole-sample half-chips, and random start values in the lane

A closed-loop comparison outside the repository, with codes of 255 chips from
one 8-bit LFSR at a code word of exactly 2^28 (a half-chip of exactly 16
samples), showed channel records whose tag was one sample off the model a few
epochs after the start, and later C/N0 values 1/16 dB off. The carry that opens
those epochs lies within a few million LSB of a sample edge, so a code phase a
few million LSB off, or a code word a few hundred LSB off for one epoch, would
give the difference. We looked for it in the loop engine's code word, in the
point where the lane moves a committed word into use, in the code NCO and in
the start load.

We did not find it. Every dump, lane command, status word and committed word
pair of the RTL equals the model at every step in all the runs below, and a
pure model closed loop started with the RTL's start values gives the RTL's
dumps. The departure was not reproduced, so its cause is not known.

The cause later turned out to lie in the outside comparison. It looked for the
snapshot tag of each channel's search only in the first 2,600 samples after the
channel's enable, but with more searching channels than searchers a job waits
for a free searcher and its snapshot starts a search later. Taken at the tags
of the searcher that took the job, every start, dump tag and C/N0 value of
those runs follows the specification.

The runs did find a fault that random start values expose. The write enable
of the lane's port B (`port_we_q`) and the accumulator engine's busy flag
(`engine_busy`) have an asynchronous reset, but a simulation that starts them
at random values writes one word at the first clock edge, before the reset
acts. A word of the carrier table or word 7 of a sum bank (which must stay
zero) is then wrong for good, and the dumps depart from the model. Both now
have an initial value of zero, which is what the FPGA's flip-flops hold after
configuration, so the image is unchanged. The lane's and the collector's
simulation checks are idle while the reset is asserted, because they fired on
the random state before it. The lane section now states the code NCO
arithmetic exactly at a start and at the first sample of a target epoch, and
the model test `code_words_at_whole_sample_edges` checks every epoch start of
such a code against a sample-by-sample reference.

## What was run

Private benches, not part of the repository, on an export of commit 7a9d762
(rtl/corr equal to 254fb48) and on the changed rtl/corr:

* corr_bank, loop_top and (in one mode) search_bank RTL in closed loop with
  eight or sixteen channels of 255-chip codes, CODE_RATE 2^28, strong signals
  and hold set. The lanes model takes every RTL lane command at the first
  sample that it reaches and is compared with every RTL dump. The model loop
  engine takes every RTL dump and is compared with every RTL lane command and
  status word. Modes: detections on the exact carrier (start phase 0),
  searcher detections (start phases 3.2 to 5.1 million LSB from an edge),
  random replica taps, Doppler, starts half a chip early or late so that the
  DLL drives the code word both ways.
* The whole image (a copy of the top-level testbench with a 255-chip ADC
  source and eight channels set through the host, one channel per lane, two
  on each band), 14 to 30 ms a run, with maximal-length or random LFSR masks
  and default or random replica taps. In eight of the runs the model quality
  monitor also took every RTL dump and status word, and every channel record
  that left the host port was compared with its record.
* A pure model closed loop (lanes model and model loop engine, started with
  the RTL's start values) against the RTL dumps of the first bench, with
  commands applied at the end of blocks of 1 to 8,000 samples or at a fixed
  latency after the epoch end.
* The first bench with `-DSYNTHESIS` and the Yosys CCU2C and LUT4 simulation
  models for the carry cells of the lane, the loop engine and the searchers,
  once with the RTL lane, once with a gate netlist of the lane from Yosys
  (`synth -flatten` up to the fine stage, then `techmap` and `abc`, memories
  left as arrays) and once with an ECP5 netlist of the lane (`synth_ecp5
  -nowidelut -nobram -nodsp` after removing the `ram_style` attributes, with
  the library's models of TRELLIS_FF, LUT4, CCU2C and TRELLIS_DPR16X4).
* The bank testbench and the first bench with random start values
  (`+verilator+rand+reset+2 +verilator+seed+N`).
* `make lint-corr`, `make tb-corr tb-corr-edge`, `make model-test`,
  `make lane-ooc` (seeds 1 to 3) and the packed count of the lane alone.

Some report lines:

    repro: 1417 dumps, 4491 commands, 1417 statuses compared, late_count 0, overrun 0, ...
    tb_top: 482 dumps against the model, 8 starts, 480 status words
    tb_top: 480 status words and 466 carrier and code word pairs against the model loop engine
    tb_top: 482 channel records against the model quality monitor, 0 without a model record
    closed loop, block 4000, latency 0: 248 dumps, 0 differ
    closed loop, block 16, latency 8159: 248 dumps, 0 differ
    closed loop, block 16, latency 8160: 247 dumps, 100 differ     (commits late, expected)
    corr_bank_tb, random start values, before: channel 0 epoch 0 tag 8589871056 word 3: rtl fffe9375 model fffe9095
    corr_bank_tb: 414 dumps compared, 105 interleaved, 289 with the period flag, 3 late

## Before and after

| Run | Before | After |
|---|---|---|
| closed loop, zero start values, 20 runs of 400,000 to 800,000 samples | all equal to the model | not changed by the mend |
| whole image with 255-chip codes, 20 runs | all equal to the model | not changed by the mend |
| same, channel records against the model quality monitor, 8 runs | 6,043 records, all equal | not changed by the mend |
| `-DSYNTHESIS` carry cells, 4 runs | all equal to the model | not changed by the mend |
| gate netlist of the lane, 4 runs | all equal to the model | not run |
| ECP5 netlist of the lane without block RAM and multipliers, 4 runs | all equal to the model | not run |
| bank testbench, random start values, seeds 1 to 8 | 8 fail (734 to 10,357 errors) | 8 pass |
| closed loop, random start values, seeds 41, 42, 45, 46 (before: collector check already idle in reset) | 3 fail, 1 passes | 4 pass |
| same, only `port_we_q` given an initial value | | seed 45 fails (word 7 of a sum bank) |
| `make tb-corr`, `make tb-corr-edge` | pass | pass (414 and 457 dumps) |
| model unit tests | 51 | 52, the new one fails on its wrong input |
| lane alone, packed | 1,672 COMB, 1,431 FF | 1,672 COMB, 1,431 FF |
| `make lane-ooc`, seeds 1 to 3 | 142.7, 142.2, 140.5 MHz | 142.73, 142.17, 140.53 MHz, 1,689 COMB |

## Not checked

The reported departure itself, which none of these runs shows. The ECP5
netlist with its block RAMs and multipliers mapped was not simulated, because
the installed Yosys library has no simulation model of DP16KD and MULT18X18D.
With random start values the bank testbench can still count a dump word that
the collector shows before its reset (the bench samples the dump port during
the reset), and the searchers' own simulation checks fire before the reset.

## Second search: context 1, the image's own starts and commits at an epoch start

The failing channel of the outside comparison ran in context 1 of its lane with context 0 idle,
and started from its own search. The whole-image runs above put one channel in
each of lanes 0 to 7 in context 0, and the closed-loop bank and loop engine
benches each had a model on the other side. So we ran the whole image again
with that comparison's setup: 255-chip ADC signals against noise of 24, eight
channels in eight lanes (all in context 1, mixed, or both contexts of
eight lanes), one or two bin pairs, default or random taps, hold set, and every
start from the image's own searchers and sequencer. Beside the step-by-step
checks of the top-level testbench, a second lanes model and model loop engine
ran as a pure closed loop from the design's own starts: the RTL's burst from
STOP to START went to it, and from then on it took only its own engine's
commands, 1,000 samples after each dump. The bench was meant to draw each
satellite's amplitude from 6 to 14 codes and its Doppler at random, but the
draws were initializers of declarations inside a loop, which Verilator
evaluated once: every satellite of these runs had 6.00 codes and -450 Hz. The
bench may also have kept one STOP-to-START forwarding flag for all channels
for the same reason, which was not checked. Every dump of the image was compared
with it, all 21 words, so a code phase off by a single LSB shows in word 18.

The departure did not appear. Across 7,444 dumps of nine image runs the image
equals the closed loop in every word, and in the seven runs that counted them
1,203 epochs opened with a carry within 4,000,000 LSB of a sample edge. The
loop engine was busy for at most 6,160 cycles in one stretch, and in the new
bank and loop engine bench a commit reached the lanes at least 6,692 samples
before its target epoch (8,160 samples long), so no commit came near an epoch
start. The cause of the reported departure is still not known.

A sweep of commits around the first sample of their target epoch, both
contexts and every cycle from two samples before it to the cycle after its
enable, did find a fault in the lane, but not one the loop engine can reach. A
commit for context 0 that came in the cycle before the slot where an earlier
commit of the same context applied was cleared by that apply, so its words were
never used. Context 1 had a flag for this case since its command delay went in,
context 0 had none. The second commit would have to be made from the dump of
the epoch that the first one opens, which cannot exist before that epoch
starts, so normal operation never sends it. We gave context 0 the same flag
(`commit_hold0`, one flip-flop), so each context keeps a commit that arrives
in the cycle before its slot. The sweep also showed that context 1 is on time
one cycle before the `sample_en` of its target's first sample, not two, and
the correlator bank section now says so. The same sweep and the second commit
are now in `make tb-corr-edge`, whose bench gives a context 0 commit in the
cycle before an enable to the lanes model one sample later, as the section
states.

## What was run in the second search

On the working tree at commit e591eb5, first with rtl/corr and rtl/loop as
committed and then with the changed lane. Other units had uncommitted edits
outside rtl/corr and rtl/loop at the time of the image runs.

* A copy of the top-level testbench (outside the repository) with a 255-chip
  ADC source, channels set through the host, the pure model closed loop above
  and a count of epochs opened near a sample edge: 15 ms runs of channels
  1, 3 ... 15 (context 1 only), 0, 3, 4, 7 ... 15 (mixed) and both contexts of
  lanes 0, 2 ... 14, seeds 0 to 3, and 30 ms runs of seeds 4 to 7; then three
  20 ms runs with the changed lane. Planted fault: the closed loop's commands
  9,000 samples after each dump, so that its commits are late.
* `tb/unit/corr/corr_loop_tb.sv` (new, `make tb-corr-loop`): corr_bank and
  loop_top RTL in closed loop, ten channels (context 1 alone in six lanes,
  context 0 alone in two, both in one), starts from the model searcher run on
  each job's snapshot, every dump, lane command and status word against the
  model step by step, and every dump and status word against the pure model
  loop. Wrong input: the pure model loop starts 3,000,000 LSB off in code
  phase on one channel. Also run with rtl/corr of commit b92b839^, before the
  context 1 command delay, where it passes as well.
* A copy of the bank testbench with the commit sweep and the second commit,
  first mapping every command by the command rule, then with the context 0
  mapping above, on the committed and the changed lane; then the same cases in
  `tb/unit/corr/corr_bank_tb.sv`, on an export of HEAD with only the bench
  replaced, and on the changed lane.
* A reading of the model's lane context (`process`, `sample`, `code_step`,
  `open_epoch`, `start`), its loop engine's dump step and start computation
  and its closed-loop receiver. Every operation on the code phase is integer
  arithmetic on the full 32 bits, and nothing in them depends on how close a
  carry falls to a sample edge. The receiver applies commands at the end of
  4,000-sample blocks, inside one 8,160-sample epoch, so its commits are on
  time for these codes.
* `make lint-corr tb-corr tb-corr-edge tb-corr-short tb-corr-loop lane-ooc`,
  the packed count of the lane alone and of the bank alone (Yosys
  `synth_ecp5 -nowidelut`, nextpnr `--pack-only`, the bank also through
  `check_lane_fanout.py`), and `make pack` of the whole image, before and
  after.

Some report lines:

    tb_top: closed loop from the design's starts: 1883 dumps compared, 0 differ (0 in the tag, 0 in the code word), 1881 status words compared, 0 differ, 363 epochs opened by a carry within 4,000,000 LSB of a sample edge
    tb_top: longest loop busy 6160 cycles (register 0x6132 reads 6160)
    tb_top: closed loop, channel 5 dump 2: rtl tag 98507 code phase 0fc0c255 word 0fffff52, model tag 98507 code phase 0fc0c255 word 0fffffd5   (planted, late commits)
    corr_loop_tb: 10 searches, 10 found, 10 starts, commits at least 6692 samples ahead of their target epoch
    corr_loop_tb: 308 dumps and 304 status words against the closed-loop model, 69 epochs opened by a carry within 4,000,000 LSB of a sample edge
    ERROR at tag 4294998151: closed loop, channel 1 dump 0 word 18: rtl 00237000 model 005136c0 (rtl tag 4294989918, model tag 4294989918)   (wrong input)
    sweep, command rule only: channel 30 epoch 3 tag 8589991052 word 19: rtl 3d70a3d8 model 3d70f644   (context 0, cycle before the enable, late in the lane)
    HEAD lane, tb-corr-edge: channel 34 epoch 5 tag 8590071052 word 19: rtl 3d70fdb0 model 3d711cf0
    HEAD lane, tb-corr-edge: corr_bank_tb: FAIL, 31 errors
    changed lane, tb-corr-edge: corr_bank_tb: 457 dumps compared, 117 interleaved, 321 with the period flag, 9 late

## Before and after the context 0 commit flag

| Run | Before | After |
|---|---|---|
| image, 255-chip codes, closed loop from the design's starts | 9 runs, 7,444 dumps, 0 differ | 3 runs of 20 ms, 2,377 dumps, 0 differ, 193 epochs opened near an edge, loop busy at most 9,219 cycles |
| `make tb-corr-loop` | pass (308 dumps), wrong input fails | pass (308 dumps), wrong input fails |
| `make tb-corr-edge` with the sweep | fail, 31 errors (channel 34) | pass, 457 dumps, 9 late |
| `make tb-corr`, `make tb-corr-short` | pass | pass (414 dumps; 989 dumps, random start values pass) |
| `make lint-corr` | | pass |
| lane alone, packed | 1,672 COMB, 1,088 LUT4, 1,431 FF | 1,671 COMB, 1,087 LUT4, 1,432 FF |
| `make lane-ooc`, seeds 1 to 3 | 142.73, 142.17, 140.53 MHz, 1,689 COMB, 1,650 FF | 152.95, 138.87, 139.45 MHz, 1,678 COMB, 1,651 FF |
| bank alone, packed (24 lanes) | 42,201 COMB, 27,881 LUT4, 36,646 FF | 42,283 COMB, 27,963 LUT4, 36,670 FF, no net shared between lanes |
| whole image, `make pack` on an export of commit dbf639e | 74,795 COMB, 62,333 FF | 74,791 COMB, 62,357 FF |

The packed counts move by tens of cells with the way the flag is written. One
flag compared with `sample_en` packed the lane alone to 1,709 cells, the bank
to 42,068 and the image to 74,802, and a two-bit flag indexed by the context
packed the lane to 1,710. We kept two separate flip-flops, which gave the
smaller image of the two forms packed whole.

## Not checked in the second search

The reported departure itself, which none of these runs shows. The runs used
Verilator with every flip-flop and RAM starting at zero, and no other
simulator. No gate netlist was simulated with the changed lane, the bank was
not placed with it, and no grade 7 run was made. A commit of context 1 in the
slot before its context starts is still cleared by the start while the model
keeps it, and is not in the bench. By the loop engine section's mean of 822
cycles a dump, 48 channels of 255-chip codes (4.9 dumps a millisecond each)
would need about 193,000 cycles a millisecond, 2.4 times the engine's 80,000,
so the runs here keep to eight to sixteen channels.

## Comparison one sample off

We also asked what the outside comparison would show if its model side were
one sample off the design's tags. A searcher comparison that fed the model its
snapshot one sample after the searcher's tag gave the rate and direction of a
reported searcher difference (searcher run record, section "Snapshots one
sample off"). The runs below show what such a comparison gives for the
tracking records. They do not show the cause of the reported departure.

The bench was the copy of the top-level testbench from the second search,
built on an export of commit 6336d76, with three model closed loops beside the
design instead of one. Each loop has its own lanes model, loop engine and
quality monitor (CN0_SHIFT 7). It takes the design's start burst (start tag,
carrier word, code word, code phase) and from then on only its own engine's
commands, 1,000 samples after each dump. Loop 0 takes the design's samples at
their own tags. Loop +1 takes at tag t the design's sample t + 1, so the model
sees every sample one tag early. Loop -1 takes the sample t - 1, so the model
sees every sample one tag late. Every channel record at the output of the
design's quality monitor was compared, field by field, with the record of the
same channel and number in each loop. The same records were also compared
with a model quality monitor fed the design's own dumps and status words.

The satellites were 255-chip codes at CODE_RATE 2^28, two per band, with
amplitudes of 6 to 14 codes against noise of 24 and Doppler within 450 Hz,
and every start came from the image's own searchers with one or two bin pairs
and hold set. We made 21 runs. In 14 runs (112 channels) the channels were in
context 1 of lanes 0 to 7 with context 0 idle, and in 7 runs (56 channels) the
contexts were mixed (context 0 in even lanes, context 1 in odd lanes). Runs of
seeds 2 to 10 lasted 20 ms and those of seeds 11 to 22 lasted 12 ms, and the
runs of seeds 10, 17, 18 and 21 used random replica taps.

| Comparison | Loop 0 | Loop +1 | Loop -1 |
|---|---|---|---|
| channels | 168 | 168 | 168 |
| dumps different from the design | 0 of 9,629 | 9,629, from dump 0 | 9,629, from dump 0 |
| records different from the design | 0 of 9,615 | 9,220 of 9,615 | 9,312 of 9,615 |
| channels whose records depart | 0 | 168 | 168 |
| first departing record | | 0 in 163 channels, 1 or 2 in 5 | 0 in 163 channels, 1 in 3, 5 in 2 |
| field of the first departure | | C/N0 in 168 | C/N0 in 167, tag and C/N0 in 1 |
| C/N0 difference in record 0 | | 1/16 to 3.5 dB, median 0.75 dB | 1/16 to 2.5 dB, median 0.69 dB |
| channels with a tag departure | | 78 | 72 |
| design tag against the model | | one sample later in all 962 records | one sample earlier in all 742 records |
| first tag departure | | record 4 to 82, by record 8 in 44 channels | record 3 to 81, by record 8 in 46 channels |
| stretches of tag departure | | 125 stretches, 35 of one record, 15 of two, 14 of three | 104 stretches, 31 of one record, 14 of two, 12 of three |
| tag equal again after a departure | | 66 channels | 65 channels |
| records 0 to 3 equal | 168 | 0 | 2 |
| the reported form | | 0 | 1 |

Here the reported form is a channel whose records 0 to 3 are equal, whose
first departing record has a tag one sample off with C/N0 at most 1/16 dB off
and every other field equal, and whose tag is equal again within three
records. The Doppler field differed by 0.5 Hz in some records of 118 and 113
channels, and the other fields never differed. Loop 0 also matched the
design's 9,615 status words, and 1,661 of its epochs opened with a carry within
4,000,000 LSB of a sample edge.

The one channel of the reported form is channel 7 of seed 4 in loop -1, in
context 1 of lane 3 on band 3 with context 0 idle. Its records 4 to 6 were:

| Record | Design tag | Model tag | Design C/N0 | Model C/N0 |
|---|---|---|---|---|
| 4 | 146,607 | 146,607 | 784 | 784 |
| 5 | 154,766 | 154,767 | 785 | 784 |
| 6 | 162,926 | 162,926 | 785 | 784 |

A more usual channel is channel 9 of seed 2 in loop +1, whose C/N0 differs
from record 0 on and whose tag departs only in record 4:

| Record | Design tag | Model tag | Design C/N0 | Model C/N0 |
|---|---|---|---|---|
| 3 | 181,644 | 181,644 | 875 | 896 |
| 4 | 189,804 | 189,803 | 874 | 894 |
| 5 | 197,963 | 197,963 | 873 | 893 |

Some report lines of the seed 4 run:

    tb_top: closed loop 0 from the design's starts: 637 dumps compared, 0 differ (0 in the tag, 0 in the code word), 636 channel records compared, 0 differ
    tb_top: closed loop 1 from the design's starts: 637 dumps compared, 637 differ (2 in the tag, 620 in the code word), 636 channel records compared, 627 differ
    tb_top: closed loop -1 from the design's starts: 637 dumps compared, 637 differ (2 in the tag, 620 in the code word), 636 channel records compared, 575 differ
    tb_top: 636 RTL channel records, 636 against the model monitor fed the RTL's dumps, 0 differ

The tag departures of a one-sample offset look like the reported ones. They
are one sample, they first appear a few records after the start, about half
of them last one to three records, and the tags become equal again. The direction is
fixed by the sign of the offset. A model one sample late gives design tags one
sample earlier, as in the second reported run, and a model one sample early
gives design tags one sample later, as in the first, so the two reported runs
would need offsets of opposite sign. The rate and the fields do not match.
Every channel departs under such an offset, nearly always in C/N0 at record 0,
while the report has most channels equal in every record and C/N0 equal until
after the tag has departed. Only 1 of the 336 shifted channels showed the
reported form. A whole-sample offset of the model's stream therefore does not
by itself give the report as written. It would do so only if the reported
comparison had not compared C/N0 in its early records, which we do not know.

The record path was checked with a planted fault. With the model monitor that
takes the design's own dumps set to CN0_SHIFT 6, the seed 1 run (8 ms) fails
with 125 of 168 records different.

### Not checked one sample off

Every channel stayed in pull-in for the length of these runs, so the state,
the lock flags and the decision count were equal but never changed. Only the
two whole-sample offsets were run, each fixed for a whole run. We ran no offset
of part of a sample, no offset of some channels only or from some later
sample, and no offset of the start values in place of the stream. Only codes
whose half-chip is a whole number of samples were used, band records were not
compared, and the runs used Verilator with every flip-flop and RAM at zero. How
the outside comparison chose its samples and start values is not known.

The whole-image runs of the second search drew every satellite with the same
Doppler (-450 Hz) and amplitude (6 codes), in all 104 satellites of their
logs, because the draws were declaration initializers inside a loop, which the
simulator evaluates once. Code phases, carrier phases and masks still differed
between satellites. The runs here draw each satellite anew.
