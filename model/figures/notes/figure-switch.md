## Cause and fix

The first default settling set (runs/figure-switch-first-sets.md) took 239
to 1,495 ms to re-lock. The delta correction worked, but the loop then held a
static Costas error of 30 to 50 degrees for the rest of the settling dumps. Set
2 had K3 = 0 with the K1 and K2 of a third-order design, which makes an
overdamped second-order loop (natural frequency sqrt(1.1) w0 = 40 rad/s, damping
1.14, slow pole near 24 rad/s, about 42 ms). Once the phase is held, the FLL sees
no frequency error while F is still some hertz off, so only that slow pole
removes the rest, and the track set with a third of K1 then needs 70 to 80
degrees to carry the same offset.

Set 2 is now a second-order PLL designed as one: w0 = Bn / 0.53 with Bn = 50 Hz
(94.3 rad/s, damping 0.707), K1 = 1.414 w0 G = 3,666,761 and K2 = w0^2 T G =
244,640, K3 = 0 so that R keeps the dynamics of before the switch, with the
20 Hz first-order FLL and the DLL unchanged. It settles in about 4 / (0.707 w0)
= 60 ms after the FLL has pulled the residual of delta (79 Hz at GPS L1, about
20 ms at F1 = 1,466,707). These words are the reset default of the RTL and the
model, and the figure program no longer writes them. Bandwidths of 40 and 60 Hz
were tried as well: 40 Hz left four channels above 100 ms, and 60 Hz lost the
GPS L2 channel, whose loop has the two-epoch delay of the commit as well.

| Channel | First default set (ms) | Set written by the host (ms) | New default set (ms) |
|---|---|---|---|
| 0, GPS L1 PRN 5 | 268 | 84 | 84 |
| 1, GPS L2 PRN 5 | 1,495 | 47 | 47 |
| 2, GPS L1 PRN 13 | 239 | 70 | 70 |
| 3, GLONASS L1 k = 0 | 628 | 98 | 98 |
| 4, GLONASS L2 k = 0 | 261 | 46 | 46 |
| 5, GLONASS L1 k = -2 | 638 | 97 | 97 |
| 6, GLONASS L2 k = -2 | 264 | 267 | 267 |

The run with the new default gives the same re-lock times as the run in which
the host wrote the set, so the reset default carries it. The largest errors
after re-lock differ by up to 0.6 degrees, because pull-in before the switch
now also waits for carrier lock.

GLONASS L2 k = -2 still misses. Its phase error comes within 15 degrees before
the end of settling and grows again when the set falls back to the track set,
because K1 drops from 3,666,761 to 840,927 in one dump while F still lacks the
part of the frequency that K1 times the residual error carried. Two trials in a
copy of the model did not remove it: moving that part into F on the last
settling dump with one dump's error made three channels worse, because that
error is mostly noise, and a settling count of 200 dumps gave 46 to 141 ms with
five of seven channels within 100 ms. A hand-back with the mean error of the
last dumps has not been tried, and it would be a change to the loop engine
section rather than a coefficient.

After the pull-in change for 30 dB-Hz (runs/figure-weak30.md) every channel
still reaches track before the switch at 4 s. The re-lock times are those of
the table above except GLONASS L2 k = -2, now 273 ms, and the largest errors
after re-lock move by at most 0.4 degrees.

## Settling in two stages

We traced channel 6 (GLONASS L2, k = -2) dump by dump in the run with the
273 ms row. The error that the track set inherited sat in F, not in the
proportional path. On the last settling dump F rose from 2,035.0 to 2,037.8 Hz
above the IF word, 2.5 Hz of it from the FLL term of that one dump, while the
same channel settles near 2,032.9 Hz in the run after the change. The track set
took F over 4.9 Hz high, and its Costas error averaged -38 degrees from 110 to
210 ms. In a type 2 loop that holds, the mean of e_p is close to zero, so a
hand-back with the mean error moves F by almost nothing, and one dump's error
only adds its noise. The noise came from the FLL, which fed about 1 Hz rms of discriminator
noise into F through all of settling at 45 dB-Hz.

The pull-in was slow as well. The 79 Hz left by delta at GPS L1 is more than
the settling PLL can hold (33 Hz at the edge of the Costas range), so the FLL
must bring it in, and at 53 per second that took 30 to 40 ms. Channel 6 held
40 to 70 degrees of Costas error from 13 to 31 ms and stayed mostly within 15
degrees only after 46 ms, which left about 50 ms for a run of 20 dumps.

Settling now runs in two stages. Set 2 has an FLL with the loop gain F1/G =
200 per second (F1 = 5,497,558), which brings the residual within the PLL's
hold range in about ten dumps. The engine drops the FLL (e_f = 0) after the
first SETTLE_FLL dumps of settling, a new register at 0x6123 with the reset
value 14, and the PLL settles alone. F then carries only the noise of the PLL's
integral path, and no hand-back correction is needed. In the run above,
channel 6 leaves settling with F at 2,033.2 Hz against 2,032.9 Hz once settled.
The loop engine section derives both values. The model, the engine program
(seven instructions on the settling path of a channel in track), the register
and the default of set 2 changed together.

The change was chosen from the loop equations and then checked in a Monte Carlo
of the loop equations alone (1 ms dumps at 45 dB-Hz, the two-epoch commit
delay, Costas and FLL discriminators from noisy prompts, 4,000 trials a case),
which is not part of the repository. Its F error at the hand-back was 1.6 Hz
rms with the old set 2, 1.7 Hz with a hand-back of the mean of the last 32
errors, 3.5 Hz with one dump's error and 0.4 Hz with the two stages. Under the
rule of this figure, the chance that a channel re-locks within 100 ms went
from about 0.7 to 0.96 with 79 Hz of residual and from about 0.6 to 0.95 with
150 Hz, and stayed near 0.95 with none. A hand-back with the mean carrier word
of the last 32 dumps also brought F within 0.6 Hz, but it needs a 60-bit sum
per channel where the loop state has no free word, and it left the slow
pull-in as it was.

| Channel | Before (ms) | After (ms) |
|---|---|---|
| 0, GPS L1 PRN 5 | 84 | 50 |
| 1, GPS L2 PRN 5 | 47 | 141 |
| 2, GPS L1 PRN 13 | 70 | 37 |
| 3, GLONASS L1 k = 0 | 98 | 63 |
| 4, GLONASS L2 k = 0 | 46 | 53 |
| 5, GLONASS L1 k = -2 | 97 | 65 |
| 6, GLONASS L2 k = -2 | 273 | 32 |

One seed decides little under this rule, so the scenario was also run with
seeds 1 to 8 in a copy of the figure program with the seed changed, linked
against the engine before and after the change (outside the repository). Those
runs stop at 5 s, so "locked at the end" is taken there. Seed 9 is the run
above.

| Channel | Met, before | Median, before (ms) | Met, after | Median, after (ms) | Longest, after (ms) |
|---|---|---|---|---|---|
| 0, GPS L1 PRN 5 | 5 of 9 | 98 | 8 of 9 | 50 | 103 |
| 1, GPS L2 PRN 5 | 4 of 9 | 264 | 4 of 9 | 106 | 752 |
| 2, GPS L1 PRN 13 | 9 of 9 | 78 | 9 of 9 | 37 | 73 |
| 3, GLONASS L1 k = 0 | 7 of 9 | 73 | 9 of 9 | 34 | 70 |
| 4, GLONASS L2 k = 0 | 8 of 9 | 64 | 9 of 9 | 50 | 74 |
| 5, GLONASS L1 k = -2 | 5 of 9 | 97 | 9 of 9 | 43 | 86 |
| 6, GLONASS L2 k = -2 | 3 of 9 | 130 | 9 of 9 | 44 | 81 |

Under the prompt rule the GPS L2 row missed at 141 ms, where it met at 47 ms
before. That is the noise of the rule rather than the loop. A CM prompt carries
half the power, so at 45 dB-Hz its phase noise alone is 10.2 degrees rms over 1
ms, and we measured about 10.5 degrees after re-lock. A dump then falls within
15 degrees with a probability of 0.85 and 20 in a row with 0.04, so even a loop
that has settled 20 ms after the switch meets 100 ms in only about 4 cases of
10. Over the nine seeds the GPS L2 channel met it 4 times before the change and
4 times after. The other channels met it in 37 of 54 cases before and 53 of 54
after, the one miss being channel 0 at 103 ms with seed 8. The GPS L2 row was a
listed miss until the rule moved to the tracking error (next section). Its
cause is that the rule counts the thermal noise of each dump as tracking error,
and no loop can remove that.

The default loop engine testbench puts the switch at epoch 22, when every
channel is still in pull-in, and the short top-level run has no switch of a
channel in track. The settling stages are reached in RTL by the settling case
of the loop engine testbench (`make tb-loop-settle`, part of `tb-unit`). All 48
channels pull in with the track set from a start 40 Hz nearer the signal, are
in track by epoch 400 and take the switch there. It matched the model on
25,440 dumps, 25,440 status words and 77,045 lane commands, 6,287 of the status
words after the switch. The same case on the loop RTL of commit 80073a9 against
the current model fails with 12,096 errors, the first in a carrier word after
the switch. The model unit test `loop_settling_drops_fll`
checks the two stages against the model's arithmetic and fails on the engine of
commit 80073a9. With the default pull-in set, the same 50 dB-Hz channels had
not reached track after 1.1 s, the prompt held at about -65 degrees, which was
not looked into further.

The other figures have no switch, so the change cannot reach them. fig_lock45,
fig_weak30, fig_noise_only and fig_verdicts were run with it and wrote the same
tables as their records, which come from model sources of 92ab2ce, the last
change to the model before this one.

The engine grew by one 8-bit register and seven program words. `make
synth-loop` and `make loop-ooc` (grade 8, 120 MHz, seeds 1 to 3) on the engine
of commit 80073a9 and on the engine with this change gave:

| Figure | Before | After |
|---|---|---|
| LUT4 after `synth-loop` | 2,597 | 2,622 |
| TRELLIS_FF | 2,027 | 2,035 |
| TRELLIS_COMB after packing | 3,909 | 3,939 |
| Fmax, seeds 1, 2, 3 (MHz) | 122.22, 124.55, 130.96 | 132.31, 130.94, 131.67 |
| Program words | 1,045 | 1,052 |

## Re-lock on the tracking error

Under the rule above the GPS L2 row was decided by the noise draw and not by
the loop. The CM code carries half of the GPS L2 power, so at 45 dB-Hz the
prompt sees 42 dB-Hz and has sqrt(1 / (2 x 15.8)) = 0.178 rad, or 10.2 degrees
rms, of thermal phase noise in a 1 ms dump. A loop with no error at all then
puts a dump within 15 degrees with p = 0.86 and 20 dumps in a row with p =
0.047 (0.025 at the 10.9 degrees that the model shows with seed 9). The GPS L1 and GLONASS
prompts at 7.2 degrees fare better, but the same noise still shifts their runs
by tens of milliseconds.

Re-lock is now decided on the tracking error, which is the synthesizer's
carrier phase of the signal less the phase of the lane's replica, both at the
middle of the dump. `Synthesizer::truth` gives the signal's IF phase at a tag,
with the clock segments, the 7.5 ns time step and the 90 degree step in it,
and the dump carries the replica's phase at its first sample and the carrier
word of the epoch. The model's capture stage passes sample n of the
synthesizer on as tag n, so no delay enters. The prompt's phase is kept as a
second column with the old rule and decides nothing.

The figure checks the truth against the prompt on every run. Over the last
second before the switch the prompt less the tracking error must have no mean
and the rms of the thermal noise. In the nine runs below the means lie within
0.5 degrees and the rms is 7.2 to 8.2 degrees against 7.2 expected, and 10.3 to
10.9 against 10.2 for GPS L2. The excess of up to 1 degree over the thermal
figure of an unquantized prompt was not broken down further. A scratch copy of the
program that added the replica's phase instead of subtracting it gave an rms
of 52 degrees on every channel, failed all seven rows of the check and exited
with 1. A channel that reached track late in that second is compared on fewer
dumps (853 for channel 0 with seed 4, in track from 3.146 s).

The figure program takes a seed as its second argument, and the nine seeds
were run as `fig_switch <record> <seed>` on model sources of 80073a9 with the
uncommitted two-stage engine (31 to 41 s a run on three cores). Seed 9 is the
scenario's own and gives the table at the top. Every case below stayed in
track throughout and was locked at the end. Times are in ms from the stamp,
tracking error first and prompt phase second, and a miss is in bold.

| Channel | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 |
|---|---|---|---|---|---|---|---|---|---|
| 0, GPS L1 PRN 5 | 13 / 43 | 16 / 45 | 13 / 24 | 16 / 51 | 20 / 33 | 32 / 72 | 17 / 59 | 36 / **103** | 32 / 50 |
| 1, GPS L2 PRN 5 | 41 / 86 | 32 / **401** | 51 / 87 | 17 / 59 | 18 / **752** | 35 / 59 | 33 / **287** | 39 / **106** | 15 / **141** |
| 2, GPS L1 PRN 13 | 21 / 56 | 21 / 24 | 28 / 32 | 35 / 73 | 40 / 47 | 28 / 37 | 30 / 32 | 35 / 36 | 28 / 37 |
| 3, GLONASS L1 k = 0 | 33 / 22 | 35 / 70 | 19 / 34 | 12 / 13 | 18 / 27 | 14 / 31 | 24 / 42 | 39 / 39 | 20 / 63 |
| 4, GLONASS L2 k = 0 | 35 / 38 | 20 / 74 | 36 / 48 | 22 / 69 | 36 / 45 | 33 / 53 | 25 / 50 | 33 / 31 | 35 / 53 |
| 5, GLONASS L1 k = -2 | 19 / 43 | 16 / 17 | 17 / 50 | 19 / 86 | 15 / 23 | 28 / 43 | 17 / 43 | 35 / 43 | 38 / 65 |
| 6, GLONASS L2 k = -2 | 33 / 55 | 39 / 81 | 22 / 41 | 33 / 67 | 27 / 30 | 19 / 55 | 31 / 44 | 29 / 28 | 29 / 32 |

| Rule | Cases met | Range (ms) | GPS L2 met |
|---|---|---|---|
| Tracking error within 15 degrees | 63 of 63 | 12 to 51 | 9 of 9 |
| Prompt phase within 15 degrees | 57 of 63 | 13 to 752 | 4 of 9 |

On the tracking error the GPS L2 channel re-locks in 15 to 51 ms like the
others, so its misses under the old rule were noise. Under the old rule the
channel met 4 of 9 seeds, as the thermal arithmetic above predicts, and
channel 0 missed once at 103 ms. The largest tracking error after re-lock is
9.7 to 17.8 degrees over the nine runs. The threshold of 15 degrees and the
run of 20 dumps are the same as before. The tracking error exists only in the
model, so the RTL benches match the loop's words bit for bit but cannot
measure it.
