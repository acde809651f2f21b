# Searcher area, bit for bit

The image did not fit the LFE5U-85F, and the four searchers were about 5,300
TRELLIS_COMB and 3,600 flip-flops each. We took one searcher through four
out-of-context runs, each with `flow/ooc/run_ooc.sh searcher <dir> 120 8 "1 2 3"`
on the working tree of rtl/acq (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5
`--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`,
three seeds side by side). The last row is `make acq-ooc` on the files as they
stand. The first 12 hex digits of the SHA-256 of `searcher.sv` (and of
`acq_accumulator.sv` from run c on) name each run.

| Run | searcher.sv | Change | COMB | FF | DP16KD | MULT18X18D | clk_core seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|---|
| r8 (before) | 5ee5886f7525 | | 5,275 | 3,609 | 18 | 4 | 147.2 / 155.3 / 149.7 |
| a | f7058aa3b91c | table in block RAM, 11-bit step counts, tag extended in place, step flags instead of half-chip indices, presum written on its last sample, serial noise shift | 4,578 | 3,318 | 19 | 4 | 144.8 / 144.2 / 142.3 |
| b | fba1311cd988 | count taken at the start, cell address ready before the drain | 4,611 | 3,217 | 19 | 4 | 131.5 / 134.3 / 138.8 |
| c | 1c3bfbfe267d, a8b464a08412 | accumulators as carry chains | 4,254 | 3,197 | 19 | 4 | 137.6 / 147.2 / 139.7 |
| final | 65e789b3896a, a8b464a08412 | a comment changed, `make acq-ooc` | 4,254 | 3,197 | 19 | 4 | 137.6 / 147.2 / 139.7 |

## Cause and fix

Most of the logic sat in fixed-function pieces that did not need their own
LUTs. The quarter-wave carrier table took about 300 cells in four lookups with
their quadrant and sign logic. The lanes already keep the same 512-entry table
with C and D in one 16-bit word, so the searcher now reads that table from one
block RAM, one bin on each port, and the sign stage is gone. The 40
accumulators each had a 10-bit select of zero, plus or minus the presum in front
of a 20-bit adder. An ECP5 carry cell evaluates a full 4-input function per bit
before its carry logic, so we instantiate CCU2C cells with the replica code on
inputs C and D and let each bit compute `A`, `A ^ B` or `A ^ ~B`. A half cell at
the bottom of each chain gives the +1 of a subtraction. That removed about 400
LUTs per searcher (run c).

Counters and pipelines were narrowed where the ranges allow. A period has at
most 1,023 chips, so the LFSR step counts need 11 bits, and a short-cycle length
above 1,023 is kept as 2,047. The half-chip index travelled five stages with
each sample to detect the end of a presum. A one-bit step flag does the same,
because the index grows by at most one per sample. The presum is now written
with the product of its last sample, known a stage ahead from the next flag, so
the sums need a reset and no load multiplexer. The noise shift `>> L` became a
shift of the pair sum, one bit per cycle, after the last dwell of a pair. The
cell store address is now ready when the drain starts, which took two stages
out of the cell pipeline, and the tag is extended in the register that holds
it. Critical path of run c, seed 1 (7.27 ns), from the pair peak through the
best-pair compare into the enables of the best-pair registers:

    clk-to-q  0.40  0.40 Source pair_peak_TRELLIS_FF_Q_20.Q
    ...
    setup     0.00  7.27 Source best_carrier_TRELLIS_FF_Q_3.CE

## Faults found on the way

Two faults of the previous searcher.sv showed up in a longer bench and are fixed.
A strong-mode job armed its snapshot without restarting the code advance NCOs,
so after a weak job on the same searcher its cells were shifted by the stale
advance (job 1 of the bench below: code phase 1,934 against the model's 1,995).
A zero noise passed the threshold test, while the section says it never
passes (an N = 6 job with interleaved chips: found 1 against the model's 0).

## Checks

`make tb-search` (the project bench, six jobs against the C++ model) passed on
runs a, b and c and fails on `+wrong` as it must. A longer bench in the build
tree ran eight jobs one after another on searcher 0 over 100 ms of scenario,
against the same model through DPI: weak GPS L1 (D = 2, P = 2), strong GPS L1
after it, weak GLONASS L1, strong GLONASS L2 with P = 0, N clamped from 6 to 10
with interleaved chips, LFSR lengths of 300 and 5,000, weak with D = 0 and
strong GLONASS L1 with three pairs. All result fields matched on runs a to c.
The previous searcher.sv fails it in six fields.

The carry-chain accumulator is checked apart from the searcher benches, which
simulate its behavioural branch. A build-tree bench under Icarus ran the
synthesis branch on Yosys's CCU2C, LUT4 and LUT2 models beside the behavioural
one for one million random steps of code, presum, enable and clear: no
difference. With one bit of the adder INIT flipped it reported 19,926
differences in 20,000 steps. The synthesized searcher was checked to hold 40 ×
11 CCU2C cells with the intended INIT values.

`make lint-acq` is clean (Verilator -Wall on searcher and search_bank, Verilator
-Wall on the synthesis branch of the accumulator, Icarus, Yosys read_slang with
a hierarchy check).

## Not met or not checked

The goal was about 3,300 COMB and 2,500 flip-flops per searcher. We reached
4,254 and 3,197. The accumulators alone hold 800 flip-flops and 880 cells,
their one-hot drain takes about 350 cells, and the correlator has no cycles to
spare for sharing them: a GPS L1 dwell needs 466,459 of the 469,028 cycles that
Δ allows. The searcher now uses 19 block RAMs rather than 18, four more for the
bank. No gate-level simulation of the placed searcher was run, grade 7 was not
rerun, and hold is not analysed by nextpnr on ECP5. The benches are in the build
tree and are not committed.
