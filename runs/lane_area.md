# Lane area: code settings in block RAM, shared code generator

The lane kept every context setting in two-entry arrays of flip-flops, 724 bits,
with a context multiplexer in front of each, and ran both LFSRs and their 27-bit
counters as two-slow pairs. The lane section now lets the code settings change
only while a context is stopped. We first moved the LFSR initial states, masks
and lengths and the epoch length into a settings RAM of their own (step 1 and
2), and then moved the LFSR states and counters themselves into distributed RAM,
stepped by a small generator that both contexts share (steps 3 to 7). The
design is described in the correlator bank section under the code generator.

## What was run

All on the working tree of rtl/corr on top of commit 29c1e32, with lane.sv
changed and the rest of rtl/corr as committed.

    make lint-corr      # Verilator -Wall, Icarus, Yosys read_slang
    make tb-corr        # bank testbench against the model
    make lane-ooc       # flow/ooc/run_ooc.sh lane_ooc build/corr/lane_ooc 120 8 "1 2 3" ...

The "before" column is the committed lane.sv through the same script and seeds
(output in build/lane3/ooc_v0). Intermediate steps ran the script on a copy of
lane.sv, some on two seeds only. Synthesis counts are Yosys `synth_ecp5
-nowidelut` of the lane alone. Placed counts are nextpnr with the wrapper
`flow/ooc/lane_ooc.sv`, which adds about 220 flip-flops.

Lint was clean and the bank testbench passed on every step:

    corr_bank_tb: 421 dumps compared, 107 interleaved, 295 with the period flag, 3 late
    corr_bank_tb: 48-dump groups left in 3029, 3029, 3029 cycles (limit 3876)
    corr_bank_tb: PASS

Its planted wrong input still fails, as the make target requires.

## Results per lane

| Step | Change | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | COMB placed | FF placed | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| before | all settings in registers | 1,930 | 183 | 42 | 2,009 | 1 | 2,613 | 2,228 | 128.40, 128.30, 124.67 |
| 1 | initial states, masks, lengths fetched into the pairs | 1,794 | 183 | 42 | 1,770 | 2 | 2,534 | 1,989 | 131.34, 135.08, 122.25 |
| 2 | epoch length fetched as well | 1,730 | 175 | 42 | 1,751 | 2 | 2,445 | 1,970 | 127.40, 124.98, 129.02 |
| 3 | LFSR states and counters in distributed RAM | 1,684 | 153 | 49 | 1,513 | 2 | 2,381 | 1,732 | 107.31, 100.18, not run |
| 4 | length-of-1 tests stored with the settings | | | | | 2 | 2,396 | 1,736 | 111.07, 110.10, not run |
| 5 | settings RAM output registered in the fabric | 1,685 | 153 | 49 | 1,557 | 2 | 2,327 | 1,776 | 124.70, 126.41, 124.27 |
| 6 | settings RAM marked `no_rw_check` | 1,640 | 153 | 49 | 1,482 | 2 | 2,359 | 1,701 | 129.15, 125.20, 128.34 |
| 7 | drop terms that never fire removed from the generator | 1,640 | 153 | 49 | 1,482 | 2 | 2,346 | 1,701 | 130.01, 127.98, 127.84 |

MULT18X18D stays at 2 and RAMW follows DPR16X4 (42, then 49). Step 4 was not
synthesized alone. Counting a CCU2C as two LUT4 and a DPR16X4 as four, the lane
went from 2,464 to 2,142 LUT4 equivalents (13% less) and from 2,009 to 1,482
flip-flops (26% less). The bank gains 24 DP16KD. Step 7 is the version in
rtl/corr/lane.sv.

## Whole bank

The bank was synthesized with the lane of step 7 and checked for registers
shared between lanes, then packed by nextpnr (placement only, seed 1). The
packed run used the step 7 file before a wire alias and comments were tidied.
The tidied file was synthesized and checked again, and gave 57 more LUT4 with
every other count the same.

    yosys: read_slang ... corr_bank.sv --top corr_bank; synth_ecp5 -nowidelut
    python3 flow/ooc/check_lane_fanout.py corr_bank.json
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 --seed 1 --no-route

    check_lane_fanout: 0 net bits shared between lanes or branches
    TRELLIS_COMB:   56921/  83640    68%
    TRELLIS_FF:     37870/  83640    45%
    Max frequency for clock 'clk_core': 100.37 MHz (FAIL at 120.00 MHz)

The last line is nextpnr's estimate after placement, with no routing. The bank
with the old lane gave 92.38 MHz on the same seed. Both are above the 90 MHz of
clk_core and below the 120 MHz for a unit alone, and nextpnr reports no path
before routing.

| Bank | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | COMB packed |
|---|---|---|---|---|---|---|
| before (bank record) | 45,528 | 4,485 | 1,026 | 50,518 | 24 | 63,496 |
| step 7 | 39,673 | 3,765 | 1,194 | 37,870 | 48 | 56,921 |
| step 7, tidied (rtl/corr/lane.sv) | 39,730 | 3,765 | 1,194 | 37,870 | 48 | not packed |

## Cause and fix

Steps 1 and 2 removed the six 27-bit context multiplexers and the reload
multiplexers in front of the LFSRs. An LFSR step only shifted, and a fetch added
the mask or loaded the initial state a few samples later.

Step 3 took the LFSRs and counters out of the pairs. The generator steps one
word per cycle from the settings RAM and the distributed RAM, and leaves the
chip bit and reload flag of the next step in flip-flops. It missed 120 MHz on
both seeds, because the settings RAM has no output register and its data went
through a compare into a flag:

    clk-to-q  4.26  u_lane.settings.0.0.DOB8
    ...       fetch_q == 1, word_last
    5.34 ns logic, 4.64 ns routing   (seed 2, 100.18 MHz)

Step 4 stored the two tests for a length of 1 as bits 33:32 of each settings
word, made on the way in from the command register. The worst path then went
from the RAM output through five levels of the step multiplexer into the state
RAM (110.10 MHz on seed 2). Step 5 registers the RAM output once more in the
fabric, so a word takes three cycles. The generator still finishes a context
within six samples, far inside the 18 samples between its chip steps. All three
seeds met.

In the netlist of step 5 Yosys had kept a copy of every settings write with a
collision flag to give the read the old data when it meets a write to the same
word (45 LUT4 and 75 flip-flops in the lane alone). That case is a write to a
running context, which has no defined effect, so step 6 marks the RAM
`no_rw_check`.
With the wrapper, though, synthesis gave 1,653 LUT4 against 1,621 for step 5,
and the placed COMB count rose by 32. We kept step 6 for its flip-flops and
the simpler netlist.

Step 7 only removes two terms that can never be true, because the contexts
alternate and the generator's first stage always holds the word of the context
served in that cycle. Its synthesis count equals that of step 6.

The worst path of step 7 is back in the accumulator engine, as in the lane
timing record:

    0.40 clk-to-q  u_lane.engine_addr_TRELLIS_FF_Q_1.Q
    ...            sum RAM read, carry chain
    Sink           u_lane.sum_i.0.13$DPRAM_COMB1.WD
    2.50 ns logic, 5.32 ns routing   (seed 3, 127.84 MHz)

The settings RAM is a second block RAM and not the free part of the first one.
Port B of the first one is 16 bits wide and shared with the dump buffers, and
the command bus may bring a 32-bit command to one lane every cycle with no back
pressure, so commands would need a queue of about 28 entries in front of it.

The simulation check on the generator (a chip step while a word of its context
is still open) was tried on a copy of the step 7 lane whose generator takes a
word once in 32 cycles (build/lane3/bad_generator). The bank testbench stopped
with:

    %Error: lane.sv:438: Assertion failed in corr_bank_tb.dut.lanes[0].u_lane:
      lane: chip step of context 0 before its code generator finished

## Not done or not checked

The start phases, the pending frequency words and the start tag stay in
registers (144 bits per context). A start needs both phases and both words in
the same slot, which one read port cannot give without a staging register per
context, and that would save nothing. The lane is still about 2,140 LUT4
equivalents against the plan's 850.

No grade 7 run and no separate hold report were made. The Icarus four-state
run of the top level was not repeated.

# Lane area, second pass: folded adders, one history ring

The first pass left the lane at 2,346 packed COMB cells, and 24 lanes were more
than half of an image that did not fit the device. The target for this pass was
1,750 cells or less per lane with at most 1,600 flip-flops, bit-exact dumps and
120 MHz out of context. We got 1,716 cells and 1,395 flip-flops. Most of the
saving comes from two things: selects and clears in front of adders went into
the carry cells of the adders themselves, and the seven history rings became one
ring that is read once per sample. The last step follows a new rule for phase
writes and starts, which the lane section takes over.

## What was run

The steps ran on a copy of rtl/corr/lane.sv (and the new rtl/corr/lane_adder.sv)
on top of commit 2f81ef4, with the rest of rtl/corr as committed. Every step
ran the bank testbench with its wrong input, lint in Verilator, Icarus and Yosys
read_slang, and the packed count of the lane alone:

    yosys: read_slang ... lane.sv --top lane; synth_ecp5 -nowidelut -top lane
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only

The steps marked with a frequency also ran flow/ooc/run_ooc.sh with the lane
wrapper at 120 MHz on grade 8, seeds 1 to 3. Steps 10 to 12 went into rtl/corr
in turn and ran through the make targets:

    make lint-corr       # now includes corr-adder-check
    make tb-corr         # steps 10 and 11 on the bench of commit 2f81ef4, step 13 on the changed bench
    make lane-ooc
    make tb-icarus       # whole image, four-state, passed on steps 10, 12 and 13
    make lint-full       # whole image, passed on steps 10, 12 and 13
    make tb-top-short    # whole image, passed on steps 10, 12 and 13

    corr_bank_tb: 421 dumps compared, 107 interleaved, 295 with the period flag, 3 late
    corr_bank_tb: 48-dump groups left in 3023, 3023, 3023 cycles (limit 3876)
    corr_bank_tb: PASS

Steps 12 and 13 change what a START and a phase write do to a running context,
so they ran on a changed copy of the bench, described with step 12 below.

## Results per lane

Packed COMB is the lane alone. Placed COMB and FF are the lane with its wrapper,
which adds about 220 flip-flops.

| Step | Change | LUT4 | CCU2C | DPR16X4 | FF | COMB packed | COMB, FF placed | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|---|
| before | first pass, commit 2f81ef4 | 1,640 | 153 | 49 | 1,482 | 2,346 | 2,346, 1,701 | 130.01, 127.98, 127.84 |
| 1 | frequency words in use as two-entry registers, context select in the NCO carry cells | 1,491 | 154 | 49 | 1,482 | 2,199 | | |
| 2 | clear of the segment sums in their carry cells, zero level for an empty slot | 1,402 | 156 | 49 | 1,484 | 2,114 | | |
| 3 | engine operand with its sign applied, clear of the sums in their carry cells, one fresh flag per bank | 1,222 | 158 | 49 | 1,455 | 1,938 | 1,990, 1,674 | 133.98, 130.89, 129.95 |
| 4 | generator count and pass in the carry cells, epoch length moved at the fetch | 1,190 | 158 | 49 | 1,450 | 1,906 | 1,925, 1,669 | 140.85, 126.04, 138.75 |
| 5 | sum RAMs split by context with the select in the adders, a zero word for the first add, bank copy through the adders | 1,119 | 158 | 49 | 1,450 | 1,835 | 1,833, 1,669 | 138.03, 131.48, 129.25 |
| 6 | one history ring, one replica code read per sample in turn | 1,102 | 146 | 37 | 1,461 | 1,698 | 1,694, 1,680 | 135.37, 121.64, 133.56 |
| 7 | engine read address in a register | 1,108 | 146 | 37 | 1,466 | 1,704 | | |
| 8 | codes of a short first segment from the mask of zero taps | 1,143 | 146 | 37 | 1,486 | 1,739 | 1,725, 1,705 | 145.01, 128.62, 144.09 |
| 9 | late commit applied by its flag, target stored as written | 1,126 | 142 | 37 | 1,486 | 1,710 | 1,748, 1,705 | 125.52, 141.00, 130.02 |
| 10 | copies of the context bit, start from one register | 1,139 | 142 | 37 | 1,491 | 1,723 | 1,714, 1,710 | 135.61, 144.07, 149.68 |
| 11 | port B address and write data from registers | 1,121 | 142 | 37 | 1,517 | 1,705 | 1,722, 1,736 | 134.50, 131.03, 139.20 |
| 12 | phases written into a stopped context, which runs at frequency zero; phase writes and START to a running context ignored | 1,096 | 142 | 37 | 1,395 | 1,680 | 1,675, 1,614 | 141.74, 123.61, 130.50 |
| 13 | apply condition and epoch-end flag in one register | 1,132 | 142 | 37 | 1,395 | 1,716 | 1,717, 1,614 | 147.02, 145.60, 139.20 |

MULT18X18D stays at 2 and DP16KD at 2. Step 13 is the version in rtl/corr, and
the rows of steps 10 to 13 come from rtl/corr/lane.sv and `make lane-ooc`. The
other rows come from copies in build/. The same file synthesized from another folder gives up to 20
cells more or less (step 10 from build/ packed into 1,717), and step 9 gave
125.52, 141.00 and 134.16 MHz from build/ against 130.02 MHz on seed 3 from
rtl/corr.

## Cause and fix

A CCU2C half cell computes its propagate term in a LUT4 and takes the generate
term from the entries where C = D = 0. If those entries equal input A, a 2:1
select or a clear of the second operand fits in the same LUT4 at no cost. Yosys
never does this by itself, so `lane_adder` instantiates the cells. It is used
four ways: the NCO adders pick the frequency word of their context, the segment
sums clear at a step, the sums pick the RAM of their context, and the generator
counts down or passes a value. `make corr-adder-check` proves each width and
mode against the plain sum with Yosys SAT and fails on the wrong mode:

    SAT proof finished - no model found: SUCCESS!     (32 0, 28 0, 18 1, 27 2)
    SAT proof finished - model found: FAIL!           (27 2 against mode 1)

Step 5 split each sum RAM by context. Yosys had put a 2:1 multiplexer on each
of the 56 read bits of the 32-word RAMs. Word 7 of each bank is never written,
so it stays at its initial zero, and the first add of an epoch reads it, which
replaced the 32 fresh bits and the clear in the adder.

Step 6 removed twelve DPR16X4 and the 79 LUTs that formed all seven codes for
every sample. The codes only change at a half-chip step, and a segment lasts at
least nine samples, so one read per sample fills all seven before the step. The
tap multiplexer of the turn (14 to 1, five bits) costs about 60 LUTs of that
back. Seed 2 fell to 121.64 MHz on a path from the engine address through the
fresh select into the sum RAM address. Step 7 registers the engine's read
address, and the worst path of step 9 is back in the slot (sample enable to
start match to chip bit to the ring write, 7.97 ns on seed 1).

The first segment after a start may be one sample long, because the start code
phase can put the first half-chip step on the next sample. The bank testbench
has no such case, since its first segments are at least nine samples long. We
added seven restarts with the first step 1 to 7 samples after the start to a
copy of the bench (build/lane4/tbx). Step 8 with the first-segment path taken
out, which is the logic of step 7, fails it on channel 37, word 3 onward.
Loading the codes of the cleared history into the code registers at a start
fixed it but cost about 70 cells, so step 8 gives the flush of a first segment
its codes from a mask of zero taps and the sign of chip 0 instead (35 cells). The extended bench passes on step 8 and step 9
(414 dumps) and on the committed lane, and fails with that path removed.

Step 9 drops the multiplexer that rewrote the target of a late commit. A late
commit waits for the next epoch start by its flag, whatever its target.

Step 10 is for the whole bank rather than the lane. A routed run of the
committed bank at 90 MHz (router2, seed 1) reached 78.02 MHz, with its worst
path in lane 21 from the context bit (3.22 ns on its first net) through the
start, step, close and apply logic into the load of a frequency word. The
frequency words already load through their enables since step 1. Step 10
gives the NCO adders, the code generator and the replica reader their own
copies of the context bit (the slot copy drops from 115 loads to 54), and makes
the start one LUT after the context bit by keeping armed and match together in
a register made from their next values. The first way of writing that register
packed into 1,760 cells and an equivalent one into 1,717, which is the noise
described below. The bank has not been placed with this lane, so the effect on
the bank is not measured.

Step 11 follows a routed run of the bank with the lane of step 5 (83.93 MHz at
90 MHz), whose worst path ran from the header capture through six LUT levels of
the port B write data into the block RAM, with 2.0 to 2.8 ns nets between the
levels. Port B now takes its address, enable and write data from registers,
and the table address is three LUT levels from its registers. A read reaches
the chain one cycle later, so a 48-dump group leaves in 3,071 cycles instead of
3,023.

Step 12 takes the rule that CARRIER_PHASE and CODE_PHASE act only on a stopped
context and that START to a running context is ignored (the image stops a
channel before it starts it again). A STOP clears the frequency words in use,
so a stopped context holds its phases, and a phase write is read back from the
settings RAM in the context's generator turn and written into its phase pair
in the cycle where it is served. The initial phase registers (128 flip-flops)
and the start multiplexers of both phases go away. The committed bench restarts
running contexts, so step 12 ran against a copy of it (build/lane4/tbx8) whose
restarts stop first and write both phases, with the short first segments and a
phase write and a START to a running context added, on the model with the same
rule:

    corr_bank_tb: 396 dumps compared, 100 interleaved, 276 with the period flag, 3 late
    corr_bank_tb: 48-dump groups left in 3071, 3071, 3071 cycles (limit 3876)
    corr_bank_tb: PASS

Step 11 fails that copy, as it should, because it still takes the START sent to
a running context. The bench in the working tree has since been changed to the
same rule, and `make tb-corr` on it passes on step 13 and fails on its wrong
input:

    corr_bank_tb: 414 dumps compared, 105 interleaved, 289 with the period flag, 3 late
    corr_bank_tb: 48-dump groups left in 3071, 3071, 3071 cycles (limit 3876)
    corr_bank_tb: PASS

An earlier state of that bench failed on the committed lane and on every step
alike: the epoch 6 dump of channel 21 was missing. Its STOP was on the bus in
the first cycle of the sample that ends the epoch, and the lane takes a command
for context 1 in that sample's context 1 slot, where a stop wins over the epoch
end, while the model applies it after the sample. The bench now keeps its stops
two samples away from an epoch end. The lane's timing of context 1 commands is
older than this pass and stays open.

Step 13 takes one more LUT level out of the slot chain. The worst path of step
12 on seed 2 (123.61 MHz) ran from the code NCO carry through the step, the
epoch end and the apply into the enables of the frequency words. The apply now
reads one register that holds the commit check and the generator's epoch-end
flag, made from their next values, so it behaves exactly as before. It costs
about 36 cells in the count, more than its few LUTs, and the three seeds rose
to 147.02, 145.60 and 139.20 MHz.

## What did not help

| Attempt | COMB packed | Result |
|---|---|---|
| port B address from one word register that walks the buffer in job order | 1,944 against 1,938 | dropped, no gain |
| header half chosen per context, then the context | 2,015 against 1,938 | dropped |
| start tag kept less one, compare without the increment | 1,920 against 1,906 | dropped |
| codes of the cleared history loaded into the code registers at a start | 1,775 to 1,794 against 1,704 | replaced by step 8 |

Equivalent edits move the count by up to 20 cells: naming the unused carry outs
of step 3 as a wire gave 1,956 instead of 1,938, and narrowing an unused part
of a register in step 4 gave 1,906 instead of 1,888. Differences of that size
between steps are noise.

The multiplexer of the header writes (about 250 LUTs over 20 halves of two
contexts) is still the largest single item. Writing the header fields as they
are made, or from rotating registers, does not remove it, because the phases
exist for one cycle and port B is 16 bits wide.

## Whole bank

Yosys of corr_bank, `check_lane_fanout.py` and nextpnr `--pack-only` out of
context, with the lane of step 13 (rtl/corr):

    check_lane_fanout: 0 net bits shared between lanes or branches
    TRELLIS_COMB:   41934/  83640    50%
    TRELLIS_FF:     35782/  83640    42%

| Bank | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | COMB packed |
|---|---|---|---|---|---|---|
| first pass (step 7 of that pass) | 39,673 | 3,765 | 1,194 | 37,870 | 48 | 56,921 |
| step 8 | 28,491 | 3,597 | 906 | 37,966 | 48 | 43,099 |
| step 9 | 28,266 | 3,501 | 906 | 37,966 | 48 | 42,586 |
| step 10 | 28,543 | 3,501 | 906 | 38,086 | 48 | 42,863 |
| step 12 | 27,510 | 3,501 | 906 | 35,782 | 48 | 41,830 |
| step 13 | 27,614 | 3,501 | 906 | 35,782 | 48 | 41,934 |

We did not place or route the bank in this pass. The routed figures under steps
10 and 11 come from separate runs of the bank with the committed lane and with
the lane of step 5, and the bank with the lane of step 13 has no frequency yet.
No grade 7 run and no separate hold report were made. The copies of the bench
in build/lane4 were used until the working-tree bench took the short first
segments and the new start rule.


# Lane, context 1 command timing

A command for context 1 that reached the lane in context 0's slot acted in
context 1's slot of the same sample, one sample earlier than the command rule of
the correlator bank section and the model. With `make tb-corr-edge` the STOP of
channel 19 in the enable cycle of its epoch end lost that epoch's dump, and
every later dump was compared against the wrong model dump.

## Cause and fix

The lane registers every command in the same cycle, whichever context it names,
and context 1 is served a cycle after context 0. We now apply a STOP and the
CARRIER_FREQ and CODE_FREQ words of context 1 one cycle after the command
register, from three flags and a 32-bit data register. A START and a phase
write in the cycle after such a STOP see the context as stopped. A commit for
context 1 is still written at once, since its apply is registered. Its check
against the epoch before the end gives the same apply and late flag, and one
more flag keeps an apply in the next slot, which belongs to the commit before,
from clearing it. The bank section describes the rule under starting, stopping
and commits.

## What was run

On the working tree at commit e8bdf3e with only rtl/corr/lane.sv changed:

    make tb-corr-edge     # bench with +edge_commands
    make tb-corr          # bench, then its wrong input
    make lint-corr
    make lane-ooc         # 120 MHz, grade 8, seeds 1 2 3
    make tb-top-short
    yosys synth_ecp5 of corr_bank, flow/ooc/check_lane_fanout.py, nextpnr --pack-only

Build output went to build/lane5 (TB_BUILD and CORR_BUILD set on the make line).
The stalls of `dump_ready` follow Verilator's random seed, so the count of dumps
compared can move by one between runs (one edge run compared 456). The edge
bench also passed on seeds 11, 22 and 33 and the plain bench on 44 and 55.

    committed lane:  corr_bank_tb: FAIL, 2931 errors   (tb-corr-edge)
    new lane:        corr_bank_tb: 457 dumps compared, 117 interleaved, 321 with the period flag, 4 late
                     corr_bank_tb: PASS                 (tb-corr-edge)
                     corr_bank_tb: 414 dumps compared, 105 interleaved, 289 with the period flag, 3 late
                     corr_bank_tb: PASS                 (tb-corr, wrong input FAIL)
    check_lane_fanout: 0 net bits shared between lanes or branches
    tb_top: PASS                                        (tb-top-short, both planted runs FAIL)

The apply that must not clear a new commit is not in the bench. A copy of the
bench in build/lane5/tbx adds an on-time commit of channel 47 for epoch 8 and a
new carrier word, so that the late commit of the edge case meets its apply. It
passed with 4 late flags, and with the flag removed from the lane it failed
with 17 errors (channel 47 epoch 9, late flag missing and words one epoch old).

## Results

| Lane | LUT4 | CCU2C | DPR16X4 | FF | COMB packed | COMB placed | FF placed | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|---|
| before | 1,132 | 142 | 37 | 1,395 | 1,716 | 1,717 | 1,614 | 147.02, 145.60, 139.20 |
| after | 1,088 | 142 | 37 | 1,431 | 1,672 | 1,689 | 1,650 | 142.73, 142.17, 140.53 |

The lane lost 44 LUT4 although it gained logic. The pending words of the two
contexts now load from separate sources, and synthesis no longer builds a
context decode in front of their enables.

| Bank | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | COMB packed |
|---|---|---|---|---|---|---|
| before | 27,614 | 3,501 | 906 | 35,782 | 48 | 41,934 |
| after | 27,881 | 3,501 | 906 | 36,646 | 48 | 42,201 |

## Not done or not checked

The bank was not placed or routed with this lane, and no grade 7 run was made.
A commit for context 1 that arrives in context 0's slot of the sample where
context 1 starts is cleared by the start, while the model keeps it. The bench
does not send a commit there, and we left the case open.

# Lane area, third pass: carry chain ends and slice multiplexers

The lane packed into 1,671 COMB cells at commit 6336d76, and the 24 lanes were
about 40,000 of the 73,659 cells of the whole image. This pass takes the lane
to 1,511 cells with the same flip-flops, the same ports and the same behaviour
in every cycle, which a Yosys equivalence proof against the lane of 6336d76
shows. Most of the saving came from two places that the earlier passes did not
look at: the cells that the packer adds at both ends of every carry chain, and
multiplexers that Yosys builds from LUT4s alone.

## Cause and fix

nextpnr puts a feed-in cell pair in front of every carry chain, whatever drives
its first carry in, and a pass-out pair behind it, so every chain costs four
COMB cells beyond its own. The packed lane had 19 chains. Twelve were small
sums and compares that Yosys had given chains of one to eight CCU2C (the start
match increment, the epoch and pointer increments, the commit differences, the
ring read address, the collector's half index and the port B addresses). They
are now written as a ripple of gates in a function, which Yosys maps to LUTs,
so each chain and its four end cells is gone:

    before   19 chains, 142 CCU2C, 38 feed cells (76 COMB)
    after     2 chains,  98 CCU2C,  4 feed cells ( 8 COMB)

The seven `lane_adder` instances now share two chains. Half cell 0 of an adder
takes its carry in on A with D tied high, so its propagate is always low and the
carry of the adder below it in the chain stops there. Two ports carry the
hardware carry from one adder to the next. The NCO adders and the generator's
word adder form one chain of 48 CCU2C, and the segment and engine sums one of 50.
`make corr-adder-check` proves every width and mode with the chain input left
free.

Yosys builds a wide multiplexer from LUT4s only, about 13 of them for a 16:1
select of one bit, while the slice's PFUMX and L6MUX21 give the same select from
eight LUTs. The port B write data (20 header halves, the bank copy halves and the
period word) is now a 16:1 tree over halves 0 to 7 of both contexts, an 8:1 tree
over the code frequency word, the copy and the period word, and one 2:1 LUT, 13
LUTs a bit where the old select used about 15.5 (248 LUTs in the attribution of
6336d76). The tap and sign flag of the replica reader's turn (14 sources, five
bits) became a 16:1 tree of the same kind. Both trees are instantiated under
`ifdef SYNTHESIS`, and simulation keeps the plain selects.

The held replica codes were loaded through a select of the flushing context,
with the first-segment codes picked inside it. Each context now loads its own
hold from its own registers.

## Results per lane

Yosys `synth_ecp5 -nowidelut` of the lane alone, then nextpnr `--pack-only`
out of context. Steps 1 to 6 ran on copies of lane.sv and lane_adder.sv in a
build folder, the last row is the file in rtl/corr.

| Step | Change | LUT4 | CCU2C | FF | COMB packed |
|---|---|---|---|---|---|
| before | commit 6336d76 | 1,087 | 142 | 1,432 | 1,671 |
| 1 | small sums and compares as gates | 1,168 | 98 | 1,432 | 1,616 |
| 2 | adders chained in pairs | 1,170 | 98 | 1,432 | 1,606 |
| 3 | port B write data as a slice multiplexer tree | 1,110 | 98 | 1,432 | 1,546 |
| 4 | adders in two chains | 1,113 | 98 | 1,432 | 1,541 |
| 5 | replica codes held per context | 1,101 | 98 | 1,432 | 1,529 |
| 6 | tap and sign of the turn as a tree | 1,079 | 98 | 1,432 | 1,507 |
| after | step 6, compares rewritten for Icarus | 1,083 | 98 | 1,432 | 1,511 |

DPR16X4 stays at 37, DP16KD and MULT18X18D at 2. The lane now has 116 PFUMX and
79 L6MUX21, which take no COMB cell of their own. The last row differs from
step 6 only in how two compares are written (Icarus rejects a bit select of a
function result), and its 4 cells are the noise of equivalent edits described
in the second pass. The whole-image flow unhooks unread carry outs before
packing (`tools/carry_outs.py`). Run through it, the lane alone goes from 1,637
to 1,507 cells, a saving of 130 cells a lane instead of 160, because the
pass-out cells of the old chains had mostly been removed there already.

`make lane-ooc` (120 MHz, grade 8):

| Lane | COMB placed | FF placed | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|
| before | 1,678 | 1,651 | 152.95, 138.87, 139.45 |
| after | 1,508 | 1,651 | 127.24, 132.98, 133.00 |

The worst path of seed 1 is the slot chain again, from the context bit through
the step, the chip step and the epoch end into the port B job select (7.86 ns,
none of it in the trees or the gate sums). The margin over 120 MHz is smaller
than before.

## What was run

    make lane-equiv      # flow/corr/lane_equiv.sh against 6336d76, then a planted fault
    make lint-corr       # includes corr-adder-check
    make tb-corr tb-corr-edge tb-corr-short tb-corr-loop
    make lane-ooc

The proof reads both lanes with read_slang, once with `SYNTHESIS` defined and
the Yosys ECP5 cell models (so the trees and carry cells themselves are
proved), once in the simulation form with the behavioural adder and the
simulation checks. Two-entry arrays become flip-flops, and the eight real
memories are cut into ports by `flow/corr/cut_memories.py`: their read data
becomes an input shared by both lanes and everything they read an output that
must be proved equal, which is sound because equal inputs in every cycle give
equal read data. Then `equiv_make`, `equiv_simple -seq 2` and `equiv_induct
-seq 2`:

    lane_equiv synthesis: Of those cells 2568 are proven and 0 are unproven.
    lane_equiv synthesis: Equivalence successfully proven!
    lane_equiv simulation: Of those cells 2568 are proven and 0 are unproven.
    lane_equiv simulation: Equivalence successfully proven!

The planted copy reads the period word where the collector expects the info
half, and the proof fails on it as the target requires:

    ERROR: Found 3 unproven $equiv cells in 'equiv_status -assert'.

The benches passed, each planted run failing where the target has one:

    corr_bank_tb: 414 dumps compared, 105 interleaved, 289 with the period flag, 3 late
    corr_bank_tb: PASS                                  (tb-corr)
    corr_bank_tb: 457 dumps compared, 117 interleaved, 321 with the period flag, 9 late
    corr_bank_tb: PASS                                  (tb-corr-edge)
    corr_bank_tb: 32 channels on codes of 255 chips started, 989 dumps against the model in closed loop, 0 late
    corr_bank_tb: PASS                                  (tb-corr-short)
    corr_loop_tb: 308 dumps, 1062 lane commands and 304 status words step by step against the model
    corr_loop_tb: PASS                                  (tb-corr-loop)

    corr_bank_tb: FAIL, 9 errors                        (tb-corr +wrong)
    corr_bank_tb: FAIL, 31 errors                       (tb-corr-short +wrong)
    corr_loop_tb: FAIL, 104 errors                      (tb-corr-loop +wrong)

The random-start run of tb-corr-short passed as well. The benches simulate the
plain selects, so the trees are checked by the proof alone. On the export of
6336d76 with the new lane, `make tb-top-short` and `make tb-icarus` passed and
their planted runs failed:

    tb_top: 12 dumps against the model, 2 starts, 12 status words
    tb_top: PASS                                        (wrong and planted runs FAIL, 159453 and 5 errors)
    tb_icarus: PASS                                     (+wrong: FAIL, 2 cycles with an unknown control output)

## What did not help

| Attempt | COMB packed | Result |
|---|---|---|
| start match increment as a carry chain, the rest as in step 6 | 1,525 against 1,507 | dropped |
| proof with every memory mapped to flip-flops and `equiv_induct -seq 4` | | over 30 minutes on two copies of the same lane without an answer, stopped |

A sixteen-bit increment in gates costs about as much as its chain with the end
cells, and the chain is faster, but the two compares behind it pack better from
the gate form.

## Whole bank and image

The bank was synthesized with the new lane (Yosys `synth_ecp5 -nowidelut` of
corr_bank), checked by `flow/ooc/check_lane_fanout.py` and packed out of
context. The image was built by `make pack` on two exports of commit 6336d76
in a build folder, one as committed and one with the new lane.sv,
lane_adder.sv and the lane-equiv files, so the other units are the same in
both:

    check_lane_fanout: 0 net bits shared between lanes or branches
    pnr_pack_check: PASS, every resource fits         (both images)

| Netlist | LUT4 | CCU2C | FF | COMB packed |
|---|---|---|---|---|
| bank, lane of 6336d76 (corr_bank section) | 27,963 | 3,501 | 36,670 | 42,283 |
| bank, new lane | 27,518 | 2,445 | 36,670 | 38,094 |
| image, 6336d76 | | | 62,357 | 73,659 (88%) |
| image, new lane | | | 62,357 | 71,370 (85%) |

The bank also has 2,784 PFUMX and 1,896 L6MUX21 now. The image saves 2,289
cells, 95 a lane, less than the 130 of the lane alone after `carry_outs.py`.
The image is synthesized flat, and the difference was not traced further.

## Not done or not checked

The two chains are 48 and 50 CCU2C long, which makes the lane's placement
clusters longer, and whether that helps or hurts the placer in the full image
is not measured. Neither the bank nor the image was placed or routed with this
lane, and no grade 7 run was made. The proof covers the lane alone, and
`make lane-equiv` is not part of CI. For turn 7, which the turn counter never
reaches, the old lane reads a part select past the end of the taps, and the
proof accepts the tree's zero there through its handling of undefined bits.
