# Searcher area, bit for bit

The image did not fit the LFE5U-85F, and the four searchers were about 5,300
TRELLIS_COMB and 3,600 flip-flops each. We took one searcher through a series
of out-of-context runs, each with `flow/ooc/run_ooc.sh searcher <dir> 120 8 "1 2 3"`
on the working tree of rtl/acq (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5
`--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`,
three seeds side by side), the later ones through `make acq-ooc`. The last row
is the files as they stand. The first 12 hex digits of the SHA-256 of `searcher.sv` (and of
`acq_accumulator.sv` from run c on) name each run.

| Run | searcher.sv | Change | COMB | FF | DP16KD | MULT18X18D | clk_core seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|---|
| r8 (before) | 5ee5886f7525 | | 5,275 | 3,609 | 18 | 4 | 147.2 / 155.3 / 149.7 |
| a | f7058aa3b91c | table in block RAM, 11-bit step counts, tag extended in place, step flags instead of half-chip indices, presum written on its last sample, serial noise shift | 4,578 | 3,318 | 19 | 4 | 144.8 / 144.2 / 142.3 |
| b | fba1311cd988 | count taken at the start, cell address ready before the drain | 4,611 | 3,217 | 19 | 4 | 131.5 / 134.3 / 138.8 |
| c | 1c3bfbfe267d, a8b464a08412 | accumulators as carry chains | 4,254 | 3,197 | 19 | 4 | 137.6 / 147.2 / 139.7 |
| c' | 65e789b3896a, a8b464a08412 | a comment changed, `make acq-ooc` | 4,254 | 3,197 | 19 | 4 | 137.6 / 147.2 / 139.7 |
| d | beaa9d11ed66, a8b464a08412 | threshold test compared bit by bit, `make acq-ooc` | 4,199 | 3,205 | 19 | 4 | 148.2 / 147.3 / 142.5 |
| final | c93f874e0760, a8b464a08412 | best-pair compare registered during the noise shift, `make acq-ooc` | 4,203 | 3,206 | 19 | 4 | 143.5 / 138.3 / 146.6 |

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
it. The threshold test `p × 2^16 > t × n` had a 57-bit comparator. The product
now keeps shifting out of the serial multiplier for 57 more cycles after a
pair's test starts, and a one-bit borrow compares it with the peak, LSB first
(run d).

Run c' had its slowest path on seed 1 (7.27 ns) from the pair peak through the
best-pair compare into the enables of the best-pair registers, and on grade 7
the same path missed 120 MHz on seed 1 (117.6 MHz). The compare is now taken
into a flag during the noise shift, when both peaks hold still. The slowest
path of the final run (seed 2, 7.23 ns) goes from the wipe-off product through
the presum adder and its saturation into the presum write register:

    clk-to-q  0.40  0.40 Source mul_p[0]_TRELLIS_FF_Q_1.Q
    ...
    setup     0.00  7.23 Source presum_i_up_w_TRELLIS_FF_Q_5.DI

Synthesis of the whole bank (`make synth-acq`, the project's flow/synth.tcl)
moved as follows:

| search_bank | LUT4 | CCU2C | LUT4 + 2 CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| before (r8) | 12,161 | 4,051 | 20,263 | 14,419 | 72 | 16 |
| final | 8,034 | 3,935 | 15,904 | 12,951 | 76 | 16 |

## Faults found on the way

Two faults of the previous searcher.sv showed up in a longer bench and are fixed.
A strong-mode job armed its snapshot without restarting the code advance NCOs,
so after a weak job on the same searcher its cells were shifted by the stale
advance (job 1 of the bench below: code phase 1,934 against the model's 1,995).
A zero noise passed the threshold test, while the section says it never
passes (an N = 6 job with interleaved chips: found 1 against the model's 0).

## Checks

`make tb-search` (the project bench, six jobs against the C++ model) passed on
every run from a to the final one and fails on `+wrong` as it must. A longer
bench in the build tree ran nine jobs one after another on searcher 0 over
100 ms of scenario, against the same model through DPI: weak GPS L1 (D = 2, P = 2), strong GPS L1
after it, weak GLONASS L1, strong GLONASS L2 with P = 0, N clamped from 6 to 10
with interleaved chips, LFSR lengths of 300 and 5,000, weak with D = 0, strong
GLONASS L1 with three pairs and, from run d on, weak GPS L1 with a threshold
that no pair passes. All result fields matched on every run. The previous
searcher.sv fails the first eight jobs in six fields.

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
4,203 and 3,206. The accumulators alone hold 800 flip-flops and 880 cells,
their one-hot drain takes about 350 cells, and the correlator has no cycles to
spare for sharing them: a GPS L1 dwell needs 466,459 of the 469,028 cycles that
Δ allows. The searcher now uses 19 block RAMs rather than 18, four more for the
bank. No gate-level simulation of the placed searcher was run, and hold is not
analysed by nextpnr on ECP5. The benches are in the build tree and are not
committed.

## Grade 7

The same script with speed 7 (`flow/ooc/run_ooc.sh searcher <dir> 120 7 "1 2 3"
...`) on run c' missed 120 MHz on seed 1 (117.6, 129.2 and 123.8 MHz) through
the best-pair compare. On the final files it meets 120 MHz on all three seeds,
at 127.3, 128.7 and 126.8 MHz.
