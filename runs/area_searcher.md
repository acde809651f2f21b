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

## Second pass

The whole image still packed to 121% of the COMB cells, and the target for a
searcher became 3,300 packed COMB cells with at most 3,300 flip-flops, with
every result field and every cycle of a job unchanged. The figure we used is
nextpnr's packed TRELLIS_COMB of one searcher,
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only`
on the Yosys netlist of `flow/ooc/run_ooc.sh` (`synth_ecp5 -nowidelut`). Timing
came from `flow/ooc/run_ooc.sh searcher <dir> 120 8 "1 2"`, two seeds at a time,
and seed 3 and grade 7 for the last row. The SHA-256 prefixes of the final files
are searcher.sv 06832d6f3177, search_bank.sv ca5e40555f59, acq_accumulator.sv
94a74c767565 and acq_drain.sv 8f30729a029e.

| Step | Change | COMB | FF | clk_core seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|
| before | c93f874e0760, a8b464a08412 | 4,203 | 3,206 | 143.5 / 138.3 / 146.6 |
| 1 | I and Q of two phases share one accumulator carry chain | 4,046 | 3,206 | 146.9 / 134.1 |
| 2 | tag extended by one subtraction, N - 1 kept, no collision logic between RAM ports, strong-mode test of every pair during the next replay, four phases per chain, gated adder of the serial multiplier in carry cells | 3,810 | 3,236 | 139.2 / 144.2 |
| 3 | drain through slice multiplexers, carry-chain peak compares | 3,679 | 3,218 | 140.3 / 139.7 |
| 4 | one add/sub for both bins' code words, presum address and reference phase carried through the drain | 3,547 | 3,176 | 132.0 / 128.9 |
| 5 | one add/sub for both carrier words, half-chip stop flag, one snapshot index, RAMs marked free of collisions, cell store as two 9-bit stores | 3,377 | 3,027 | 143.9 / 141.0 |
| 6 | weak-mode offset moved at the last dwell, LFSRs kept as offsets from their initial states, job values formed once in search_bank | 3,281 | 3,040 | 136.3 / 144.3 / 139.6 |
| 7 | noise shift also formed in search_bank | 3,273 | 3,040 | 144.2 / 140.6 / 137.8 |
| final | every LFSR reload a single clear, so it uses the flip-flops' reset | 3,225 | 3,040 | 140.2 / 138.3 / 139.9 |

On grade 7 the files of step 6 run at 124.4 and 123.9 MHz (seeds 1 and 2), those
of step 7 at 127.3 and 124.8 MHz, and the final files at 121.8 and 127.3 MHz. The
whole bank (`make synth-acq`, then the same pack-only run) went from 17,320 COMB
cells and 12,951 flip-flops (the files before the pass, run the same way) to
13,774 COMB cells, with 6,418 LUT4, 3,349 CCU2C, 480 PFUMX, 288 L6MUX21, 12,247
flip-flops, 76 DP16KD and 16 MULT18X18D.

### Cause and fix

A tenth of the cells were not logic at all. The packer puts a start cell and an
end cell on every carry chain, and the searcher had 99 chains, so 396 of its
4,203 cells were chain ends. The accumulators now run eight to a chain, each sum
opened by a half cell whose propagate is always low, which blocks the carry of
the sum below and generates the +1 of a subtraction. Many small compares that
Yosys had built as chains became registered flags or equalities (the end of
setup, the presum and half-chip counts, the snapshot schedule, the reload and
last-chip flags), and three modular sums of the correlator disappeared once
the presum address and the cell reference phase simply count on through the
20 drain cycles, which lands both on the next group.

Yosys had also kept a bypass for every read port that could meet a write on
the same address, 135 flip-flops and their multiplexers. No store is ever read
and written at one address in one cycle, so the RAMs carry `no_rw_check`. The
4:1 read select of the 4,096 × 18 cell store became a 2:1 select by storing the
two 9-bit halves apart.

The largest block of plain LUTs was the drain, a one-hot AND-OR of 20 phases for
24 bits. It is now a tree of 2:1 LUTs, PFUMX and L6MUX21 cells driven by the
phase index, 11 LUTs a bit instead of about 14. Muxes and gates in front of
adders went into the carry LUTs (the serial multiplier's gated addend, the
add/subtract of the code words and carrier words), and the two words of a pair
now come from one adder on alternate cycles.

The strong mode tested only the best pair after the last one, through a 25-bit
select between the pair's and the best pair's registers. Each pair is now tested
on its own registers while the next pair is replayed, and the best pair keeps
its outcome, so the test costs no cycles and needs no select. In the weak mode
the offset moves to the next pair when the last dwell's replay starts, and the
words are held until the pair is tested, so the code Doppler multiplies the
offset itself. Each LFSR is kept as its state XOR its initial state, so a
reload is a synchronous clear and a step is one LUT a bit. The job values that
every searcher derived alike are formed once in search_bank.

The slowest path of the final files runs from the replica or presum register
through the 84 carry cells of one accumulator chain on every seed, 7.23 ns at
most on grade 8 and 8.21 ns on grade 7. The carry passes the blocking half
cells in timing analysis although no carry can cross them, and nextpnr cannot
be told so. Two phases to a chain would shorten the path by 42 carry cells and
cost about 40 cells.

    clk-to-q  0.46  0.46 Source presum_i4_TRELLIS_FF_Q_6.Q
    ...
    setup     0.00  8.21 Source phase[16].chain.sum_TRELLIS_FF_Q_159.DI

### Checks

`make tb-search` passed on steps 1, 2, 6, 7 and the final files and failed on
`+wrong` (22 errors on step 6). A longer bench in the build tree, against the same model
through DPI, ran eleven jobs one after another on searcher 0 and printed every
result field and the cycle of every result and every job hand-over. The output
of every step was identical to the file before the pass. Two jobs were added for
this pass: a strong GPS L1 job with three pairs that no pair passes, and a weak
GLONASS L1 job with four dwells and a bin step of 2^30, whose two bins' code
advances differ. Two broken copies were caught: the strong result taken from the
last pair's test alone (job 7, found 0 against the model's 1), the lower bin
starting its reference phase at the upper bin's advance, which fired the new
assertion on the drained cell's place, and LFSR 1 without its short-cycle
reload (job 5, code phase 93 against 94).

`make acq-cells-check`, now part of `make lint-acq`, proves the accumulator
chain (eight sums, by induction), the gated adder, the add/sub, the compare and
the drain tree equal to their behavioural branches, and fails as it must with
the start cell's function changed. Each proof was also seen to fail with one
INIT value changed. `make lint-acq`, `make lint-full`, `make tb-icarus` and
`make doc-check` passed on the final files, and `make lint-corr` (whose lane
adders read the same CCU2C blackbox) with the final acq_accumulator.sv. The short top-level bench
(`tb_top` with its default 20 ms, built in the build tree from the working
tree of every unit) passed on step 7 and on the final files, with two channels
started from search results 2 and 4.5 tag wraps after their snapshots.

### Not met or not checked

The target is met on the searcher alone, 3,225 against 3,300 cells. The bank
figure includes the job values formed once for all four searchers. Packed cell
counts move by up to 40 from one netlist to the next without any change in the
logic that moved, because ABC maps the same logic differently, so a step of
less than that is not a measured saving. No gate-level simulation was run,
hold is not analysed by nextpnr on ECP5, and grade 7 ran on two seeds only,
with about 1.5% of margin over 120 MHz.
The long bench and its scenario are in the build tree and are not committed,
and the acquisition figures of the model were not rerun, because no result
changed.

## Third pass

The whole image packed to 73,659 of 83,640 COMB cells at commit 6336d76, and
the placers could not legalise it in reasonable time, so every searcher cell
counts four times. The aim was at least 250 packed COMB cells less per
searcher, with the ports, every result field and every cycle unchanged. The
figures are taken as in the second pass (`synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --out-of-context --pack-only`), timing from `make acq-ooc`. The
final files are searcher.sv a1314006de55 and acq_accumulator.sv eeb9161536c9,
and search_bank.sv and acq_drain.sv are unchanged. The timing, bank and image
figures come from searcher.sv e0fb816940e0 or the final file, which differ in
comments only, and the proof and the benches ran on the final files.

| Step | Change | COMB | FF |
|---|---|---|---|
| before | files of commit 6336d76 | 3,225 | 3,040 |
| 1 | snapshot bank registers kept apart | 3,154 | 2,998 |
| 2 | bin offset, setup sums, schedule count and pair sum in select adders | 3,017 | 2,998 |
| 3 | reference phase, presum address and phase count in select adders | 2,984 | 2,998 |
| 4 | step 3 with the code NCO counts as before | 2,997 | 2,998 |
| final | step 4 with the replica register an array as before | 3,003 | 2,998 |

| Files | Grade | clk_core seeds 1 / 2 / 3 (MHz) |
|---|---|---|
| step 3 | 8 | 125.23 / 119.88 / 135.83 |
| step 4 | 8 | 140.75 / 136.22 / 139.14 |
| step 4 | 7 | 121.02 / 123.38 |
| final | 8 | 141.84 / 134.35 / no result |
| final | 7 | 122.03 / 124.22 |

The whole bank (`make synth-acq`, packed alone) went from 13,774 COMB cells
and 12,247 flip-flops to 12,886 and 12,079, 222 cells less per searcher.

On seed 3 the static placer did not converge for the final files. After
25,519 iterations (seeds 1 and 2 needed 455 and 474) it still reported a block
RAM overlap of 15.8%, and we stopped it after 15 minutes:

    Info: overlap: COMB=0.3%, FF=0.0%, RAM=15.8%, MUL=0.0%
    Info: iter=24229 steplen=1.987308 a=12117.490234 penalty=[23806.34, ...]

Step 4 differs from the final files only in how the replica shift register is
declared, and its seed 3 placed and met 139.14 MHz. The slowest paths of the
final files start at the replica or presum register and run through an
accumulator chain on seeds 1 and 2. On seed 2 of step 4 it ran from the count of phases left
through the presum address select into `co_h` (7.34 ns).

### Cause and fix

The ten read registers of the snapshot banks were one unpacked array written
from the generate loop, and Yosys took the array for a memory of its own. It
could then not take the read register into the block RAM. It took the address
register in instead and added a LUT to every output bit and some address
logic, 71 cells and 42 flip-flops in all. Each bank now has its own data and
read registers, and the block RAM holds the read register as intended.

Most of what remained in front of the adders was a load, a wrap or a shift
selected ahead of the sum. A new carry-cell module, `acq_select_add`, forms
`select ? alternative : a + b` in the LUTs of the chain. Each half cell gets
`{D, C, B, A} = {alternative, b, select, a}` and INIT 16'hDE12, so its low
entries give the generate `A & ~B`, and no carry runs while the alternative is
selected. It now serves the bin offset (loaded with half the bin step), the
count and sum that make the snapshot distance, the schedule count (loaded with
Δ), the pair sum with its noise shift, the cell reference phase (loaded with
the advance, wrapped at 2N), the presum address (cleared, wrapped, or set to
presum 19 for the lower bin) and the count of phases left. The registers and
their values are those of the previous files cycle for cycle.

### What did not help

With the two code NCO counts in select adders, adding the fraction's carry and
wrapping inside the chain, the searcher packed to 2,984 cells, but seed 2 ran
at 119.88 MHz. The carry of the 32-bit fraction then feeds the select of the
11-bit count chain, and the two chains lie in series into `capture_advance_up`.
The final files keep the counts as before. Three more changes moved the count
by less than the noise of 40 cells and were not kept: the last pair and dwell
formed once in search_bank together with the snapshot index in a select adder
(2,984 with and without them) and the correlator step count in a select adder
(2,994 against 2,997). The multiplier operands as packed vectors changed
nothing. The replica register as a packed vector (step 4) saved 6 cells, within
the noise, and left the proof below without names to match the reference's
replica stages, so the final files keep the array.

Two further ideas were left out, because they change what registers hold
between uses, and the equivalence proof below would no longer close. One
compare chain could serve both the cell peak and the best-pair test (about 26
cells), since the pair flag is only needed in the last noise cycle. The drain
tree's last LUT has a free input, which could take the replay operand of the
multipliers if the accumulators were cleared after the last group (about 24
cells). The tag extension could also be finished once in search_bank after
the result select, which saves a 32-bit decrement in every searcher for one in
the bank (about 24 cells a searcher), but it changes the searcher's own
result port.

### Checks

`make acq-equiv` proves the searcher equal to the one of commit 6336d76 with
Yosys, on the netlists that read_slang makes with the behavioural branches of
the carry-cell modules, which `acq-cells-check` and `acq-select-check` prove
equal to the cells. The memories and the four multipliers are cut out of both
netlists by `flow/acq/cut_memories.py`: every port signal becomes an output
that the proof must match, the read data and products become inputs shared by
both, and the parameters and contents must be identical. After
`equiv_struct`, `equiv_induct -seq 1` proves all but the snapshot sample,
which lies two registers behind bank registers that have no names in common
with the reference and is proven over three cycles with `equiv_simple -seq 3`.
A second `equiv_induct` closes the proof:

    Found 4713 $equiv cells in equiv:
      Of those cells 4713 are proven and 0 are unproven.
      Equivalence successfully proven!

The same target then proves a copy of the reference whose schedule count
stops at 2 against the new files, and that proof must fail. It does, on the
two low bits of the count:

    Of those cells 4711 are proven and 2 are unproven.
    Unproven $equiv ...: \sched_left_gold [1] \sched_left_gate [1]

`make acq-equiv` ran both in 6.5 minutes on one core.

Two earlier forms of the proof did not finish and were dropped. On the
netlists with Yosys's cell models, one `equiv_induct` over the whole searcher
ran for more than 15 minutes without an answer, and `equiv_simple` stalled on
single signals next to the multipliers. With the multipliers cut, the proof of
the behavioural netlists takes under 3 minutes.

`make acq-select-check` proves `acq_select_add` equal to its behavioural branch
at widths 11, 12, 18, 32 and 37 with Yosys SAT, and fails as it must with
INIT 16'hDE1A, which leaves the generate on while the alternative is selected.
`make lint-acq` (with `acq-cells-check`), `make tb-search` and `make
tb-search-short` passed on the final files and on step 4, with their planted
runs failing (the `+snapshot_shift` run of `tb-search-short` as well):

    search_bank_tb: 9 results compared, 7 found, 520000 snapshot words checked
    search_bank_tb: 30 results compared, 20 found, 1200000 snapshot words checked
    search_bank_tb: FAIL, 22 errors          (tb-search, +wrong)
    search_bank_tb: FAIL, 73 errors          (tb-search-short, +wrong)

The whole image, packed by `make pack` from an export of commit 6336d76 with
the final rtl/acq in place, needs 72,717 COMB cells of 83,640 (87%) and 62,189
flip-flops, against 73,659 and 62,357 at commit 6336d76, with 168 block RAMs
and 76 multipliers as before.

### Not met or not checked

The target of 250 cells a searcher is not met. We reached 222 on the searcher
alone and 888 on the bank. `make acq-ooc` fails on the final files, because
seed 3 gave no result. The new checks `acq-select-check` and `acq-equiv` are
make targets of their own and not part of `lint-acq` or CI. `equiv_induct`
proves that the two searchers never part once they agree on every matched
signal. That they come to agree after a reset was not proven, and the benches
compare results and snapshot words only. The proof covers one searcher, and
search_bank.sv is unchanged. The short top-level search bench (`make tb-top-search`), the long
bench of the earlier passes, gate-level simulation and hold analysis were not
run.
