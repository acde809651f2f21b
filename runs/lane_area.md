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
