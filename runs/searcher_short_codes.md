# Searcher with codes shorter than the snapshot

A code of 255 chips from one 8-bit LFSR, or 254 chips interleaved, at a code
word of exactly 2^28 has half-chips of exactly 16 samples, so the searcher sums
only the first 510 (or 508) of the snapshot's 2,500 half-chips. The coherent
time is then 0.2 ms, and the two bins of pair 0 at 500 Hz spacing differ by at
most 0.15 dB for a satellite 200 to 300 Hz from the centre. Near ties between
the bins, and between neighbouring phases, are therefore common with such
codes, and any departure from the arithmetic of the searcher section would show
there first. We looked for such a departure of search_bank from the model and
found none.

The departures came from the outside comparison, not from the searcher. It ran
the searcher arithmetic at the first snapshot tags that fitted a channel's
records, not at the tag of the searcher that took the job, and with these
codes another tag can give the other bin or phase of a near tie. At the
searcher's own snapshot tags every result agrees with the specification.

## What was run

The bench was built on `tb/unit/acq/search_bank_tb.sv` and kept outside the
tree. It gives each of the four leaves its own synthesized band: one strong
satellite 200 to 300 Hz above or below a centre of 9.42 MHz, a random code
phase and carrier phase, amplitudes of 0.3 to 3 codes against noise of rms 3
(53 to 73 dB-Hz), 4-bit codes, and random codes in the other three nibbles. Four jobs run at once
(255 chips, or 254 interleaved with CODE_MODE 5, g = 2^28, BIN_STEP 53,687, one
pair, strong mode). When a searcher starts its replay, the model is run on the
40,000 samples from the tag that the searcher latched, and the bench then
checks every presum write (both bins, I and Q), all 20 correlator sums at each
drain, every final value V with its cell, the pair peak at the end of the pair,
and the result (phase, bin, carrier, peak, noise, found) against
`search_presums`, `SearchCorrelator::direct`, `search_metric` and `Searcher`.
The model's transform correlation was compared with its direct form on every
bin as well.

The variants widen the input beyond the short codes: jobs mixed with C/A and
GLONASS codes, weak jobs of one or two dwells and two-pair strong jobs, bands
0 to 3; sample enables 1 to 3 cycles apart; `res_ready` low one cycle in four;
random centre words over ±20 MHz, short-cycle lengths of 0, 127, 255, 256,
1,023 and 100,000, a second LFSR with a state, amplitudes up to 9 codes and
noise from 0 to 4.5, code phases on half-chip edges; clk_core resets at a
random point of a job, ending on either phase of the sample enable. Exact ties
were made on purpose with BIN_STEP 1, which puts both bins on the centre so
that every cell of the lower bin equals its upper twin, and with a 20-chip
code that repeats after 5 chips, so that every cell equals the cells 10, 20
and 30 phases on.

Besides the RTL under Verilator, three other forms of search_bank ran the same
bench, comparing results only: the RTL with random start values
(`--x-initial unique`, `+verilator+rand+reset+2`), the netlist that read_slang
makes with the carry-cell branches (`proc; flatten`), and the netlist of
`synth_ecp5 -nowidelut` as `flow/synth.tcl` runs it, simulated with Yosys's
LUT4, CCU2C, TRELLIS_FF, PFUMX and L6MUX21 models and behavioural stand-ins for
DP16KD and MULT18X18D. The block RAM initial values of the synthesized carrier
table were compared with `CARRIER_TABLE` entry for entry (512 equal).

## Results

rtl/acq as in commit 254fb48 (searcher.sv 06832d6f3177). "Within 5%" counts
the single-pair strong results whose runner-up, the best cell of the other bin
or a phase next to the peak, comes within 5% of the peak. The synthesized
netlist ran on an earlier state of the bench that did not count these.

| Form | Variant | Channels | Exact ties | Within 5% | Departures |
|---|---|---|---|---|---|
| RTL | short codes, a sample every second cycle | 640 | 8 | 478 | 0 |
| RTL | short codes, enables 1 to 3 cycles apart or `res_ready` held, one run with 254 chips only | 360 | 9 | 255 | 0 |
| RTL | mixed jobs | 200 | 3 | 60 | 0 |
| RTL | wide inputs | 360 | 3 | 322 | 0 |
| RTL | exact ties | 200 | 200 | 200 | 0 |
| RTL | resets, 119 jobs lost to them | 201 | 2 | 106 | 0 |
| RTL, random start values | short codes, mixed jobs, resets (40 jobs lost) | 240 | 4 | 135 | 0 |
| read_slang netlist | short codes, exact ties, wide inputs | 120 | 41 | 105 | 0 |
| synth_ecp5 netlist | short codes, exact ties, wide inputs, mixed jobs with gaps | 192 | 48 | | 0 |

Three more runs of the RTL (short codes, mixed jobs with gaps, resets, 228
channels) also checked that `res_tag` of every strong job is the tag of the
first sample that the searcher replayed, with no departure.

With random start values the simulation checks at the end of `searcher.sv`
report errors at the first clock edge, before the reset has cleared `alive`,
and never later. They have no effect on the design.

The result of such a search depends on the exact first sample of the snapshot.
We ran the model a second time on every single-pair strong job of three runs
(300 channels of 255 and 254 chips) and counted the results whose bin, or whose
code period start (tag plus 16 samples a phase, modulo the period), moved by
more than one half-chip. A snapshot one sample later than the searcher's own
moved 12, 15 and 12 of each 100. A snapshot 70 samples after the job was taken,
where `SearchBank::submit` places it, moved 16, 17 and 17 of each 100, while the
searcher started 13 samples after the job with a sample every second cycle (10
to 17 with irregular enables). A comparison with such codes is therefore only
meaningful at the searcher's own `res_tag` and on exactly the samples it
captured.

Two changed copies of the RTL show that the bench sees such faults. With
`acq_compare` taking `a >= b` (the last of equal values wins), every tie run
fails:

    ERROR round 1: searcher 1 pair 0 peak: rtl 3065 at 422 low 1, model 3065 at 422 low 0
    repro: 20 channels, 20 results differ, 20 with equal peaks; ... peak 20 result 20

With the presum store never full, so that half-chips from 2N on are written
too, the first replay fails:

    ERROR round 0: searcher 0 pair 0 low presum 512: rtl 0 0 model 13 2848

The model's own tests now hold these rules for short codes.
`search_short_code_arithmetic` checks the presums and metrics of both codes
against the formulas of the searcher section written out in the test, and its
wrong input folds the dropped samples back into the period.
`search_equal_metrics_first` checks that equal final values go to the upper
bin and the lowest phase, and fails with 500 Hz bins and an LFSR without a
short cycle. `make model-test` passes, and both tests fail on their wrong
inputs.

## Not checked

The searcher was not run inside `adamello_top` with these codes, so the path
from the capture chain to the leaves and from the result through the sequencer
to the lane start was not part of these runs. Icarus did not run the bench,
because it calls the model through DPI. No placed and routed netlist was
simulated.

## Inside the image

We then ran the searchers inside `adamello_top` with these codes. The bench
was a copy of `tb/top/tb_top.sv` and `tb/models/adc_model.sv`, kept outside the
tree. Most runs were built from a working tree at commit e591eb5 with a change
to the lanes in progress, in which the searchers, the capture stage, the sample
tree and the loop engine were those of the commit. The runs named "export"
below were built from an export of the commit.

In place of a scenario the ADC model drove one satellite per band: 255 chips
from the 8-bit masks 0x8E and 0xD4 on bands 0 and 2, 254 chips interleaved from
the 7-bit masks 0x60 and 0x77 on bands 1 and 3, 200 to 300 Hz from the search
centre, amplitudes of 0.25 to 0.58 of the noise rms of 256 input units, random
code and carrier phases. The host wrote 16 channels, four per band (eight per
band in one run), with LFSR1_LEN 255 or 127, CODE_MODE 1 or 5, CODE_RATE 2^28,
one pair, the strong mode and the default BIN_STEP of 53,687. Half of them had
the threshold 1,190,789 and started from their detections. The others had
0xFFFF_FFFF, so they were searched again and again.

Besides the checks of the top-level testbench (every capture word against the
model's capture stage at the ADC's tag, dumps, status words), the bench
compared

* every sample at each searcher leaf with the capture word of its tag, the tag
  extended from the leaf's 16 bits with `count_now`,
* every word written into a snapshot RAM with the band's code of the capture
  word at the searcher's latched tag plus the write address,
* every job field at the search bank with the channel words and the job table
  of the sequencer section,
* every result, all ten fields, with the model run from `res_tag` on the 40,000
  capture words,
* every lane start with the channel's last detection: carrier word, code word,
  code phase, and a start at `h + 2N m - t` half-chips for some `m >= 0`.

In two runs the capture outputs `delta`, `delta_valid` and `sw_to_tcxo` were
forced from power-up to ±2 ppm on PLL_T, because the reference monitor needs
1.78 s to qualify δ, and the satellites were moved by δ times the carrier.
Their jobs carried the centre `IF + C` and, on band 0, the code word 268,435,992
(+2 ppm) or 268,434,919 (-2 ppm), as the sequencer section gives.

| Run | Length | Channels | clk_core resets | δ | Searches | Differ | Starts, errors | Leaf samples | Snapshot words |
|---|---|---|---|---|---|---|---|---|---|
| seeds 1, 2, 3 | 12 ms each | 16 | 0 | none | 72 | 0 | 24, 0 | 5,753,952 | not checked |
| seed 4 | 12 ms | 16 | 0 | +2 ppm | 24 | 0 | 8, 0 | 1,917,984 | not checked |
| seeds 6, 7 | 30 ms each | 16 | 4 | none | 104 | 0 | 16, 0 | 9,595,680 | 5,745,860 |
| seeds 8, 9 | 30 ms each | 16 | 4 | +2, -2 ppm | 104 | 0 | 16, 0 | 9,595,680 | 5,745,940 |
| seed 11 | 30 ms | 32 | 0 | none | 60 | 0 | 16, 0 | 4,797,984 | 2,560,000 |
| seed 13, export | 30 ms | 16 | 0 | none | 60 | 0 | 8, 0 | 4,797,984 | 2,560,000 |
| short form, export | 8 ms | 16 | 1 | none | 12 | 0 | 8, 0 | 1,277,948 | 798,176 |

None of the 436 results departed from the model at the searcher's own tag. The
four resets came in the last 4 ms of their runs. Every snapshot began 13
samples after the count at which its job was taken. The short form is the same
bench cut down to a CI case, 8 ms with a clk_core reset at 7 ms, beside a
planted run. Its first run had two resets and also gave 12 equal results, but
failed the testbench's own check that two resets end on both phases of the
sample enable (both ended on phase 1), so it now makes one.

The checks fail on wrong inputs. With the leaf and snapshot words expected one
tag later, a 3 ms run reported 477,892 leaf and 280,493 snapshot word errors
of 477,984 and 320,000. With the model's centre a quarter bin off, all 8 results
of a 4 ms run differed:

    ERROR at 1907.244 us: search 1 of channel 0 at 1826: rtl found 1, phase 199, bin 0, peak 1345, noise 13, model 1, 199, -1, 1373, 13

## Snapshots one sample off

Fed to the model one sample after `res_tag` (seed 5, 40 ms), 16 of 84 results
differed in the bin, the phase or both. Eleven moved between the bins of pair 0
(six times the design had the upper bin and the model the lower), and five moved
by one phase, every time with the design one half-chip higher:

    rtl found 1 phase 505 bin 0 peak 1042, model found 1 phase 504 bin 0 peak 1025

Fed one sample before `res_tag` (seed 10, 30 ms), 7 of 60 differed, seven in
the bin and one also in the phase, where the design was one half-chip lower
(35 against 36). In the seed 5 run the bench also handed the shifted tag to its
start check, and all 8 starts failed it.

A job code word just below 2^28 moves the half-chip edges in a similar way. It
puts sample 16k into half-chip k - 1, so every edge lies one sample later than
with a word of 2^28, while a word just above 2^28 moves no edge within the
2,500 half-chips. On the PLL_T clock with a valid δ the job's code word is not
CODE_RATE. In two more runs from the export (30 ms, no resets) we gave the model
CODE_RATE in place of the job's code word. At +2 ppm (seed 8) no result of 60
differed in the bin, the phase or the detection. At -2 ppm (seed 12) 14 of 60
did, nine in the bin and five in the phase, where the design was one half-chip
lower each time.

Both kinds of the reported difference, the design's phase one half-chip higher
included, and its rate of about one channel in six are what a comparison gives
whose samples start one sample after the searcher's own tag, if only the bin
and the phase are compared. A comparison that takes CODE_RATE while the job's
code word lies just below it gives the rate and the changes of bin, but moves
the phase the other way. The peak differs in nearly every such result (29 of 30
with a snapshot one sample early in the unit bench below). We do not know how
the reported comparison chose its samples and its code word, so this is a match
of rate and direction and not a shown cause.

## Snapshot words in the unit bench

`search_bank_tb` now compares every snapshot write of each searcher with the
band's code at the searcher's latched tag plus the write address, in every
mode. On commit e591eb5 with this bench, `tb-search` checked 520,000 words and
`tb-search-short` 1,200,000, with no error. The bench expecting the words one
tag later (`+snapshot_shift`, a third run of `tb-search-short`) fails from the
first word written. A copy of `searcher.sv` that takes its tag one sample too
early (the leaf tag minus one) fails the new check from the first word, and the
existing result check on the peak of 29 of 30 jobs:

    ERROR at tag 305418455: searcher 0: snapshot word 0 (tag 305418453) is 13, sample 8
    ERROR at tag 305492355: job 1 field 8: rtl 481 model 538

## Not checked inside the image

The weak mode, more than one pair, a start recomputed because its window had
passed and a start refused by the issuer (none occurred), a clock switch or a
δ qualification during a search (δ was forced), netlists of the image and a
placed and routed design. Of the top-level runs above only the short form is
part of CI, as `make tb-top-search`.
