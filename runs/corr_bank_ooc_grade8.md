# Correlator bank out of context, grade 8, 120 MHz

The whole bank (sample tree, 24 lanes, collector) was placed alone, and routing was started:

    make corr-ooc CORR_SEEDS="1 2"   # flow/ooc/run_ooc.sh corr_bank build/corr/corr_ooc 120 8 "1 2" ...

The RTL was the working tree of rtl/corr in the state of run 7 of the lane record, before
the restart fixes and the collector change below. Two seeds ran side by side.

## Utilization (seed 1, after placement)

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 64,583 | 83,640 | 77% |
| TRELLIS_FF | 50,406 | 83,640 | 60% |
| TRELLIS_RAMW | 1,026 | 10,455 | 9% |
| DP16KD | 24 | 208 | 11% |
| MULT18X18D | 48 | 156 | 30% |

Synthesis gave 46,911 LUT4, 4,437 CCU2C, 1,026 DPR16X4 and 50,406 flip-flops. The bank alone
leaves about 19,000 COMB cells for every other unit, against the plan's 25,500 LUTs.

## Timing

After placement nextpnr estimated 35.89 MHz on seed 1 and 33.16 MHz on seed 2, with the worst
endpoints about 19.5 ns short. The router had not converged after 45 minutes (seed 1 still
1,185 overused wires, seed 2 590) and both runs were stopped, so there is no routed figure.

One cause was in the collector. Timed alone (`flow/ooc/run_ooc.sh dump_collector ...`), it ran at
53.85 MHz, and its worst path was the choice of the next dump: the candidate compare, a 48-way
priority chain that synthesis built as a line of LUTs, the copied check and the pending update,

    0.40 clk-to-q  (chain_valid / half count)
    0.18 logic     pick_LUT4_Z_... (about 20 LUT levels in a row)
    total 18.57 ns, logic 4.68, routing 13.50

The fix pipelines the choice over three registers: candidates of the head group, then the lowest
candidate found with a carry chain (`c & (~c + 1)`) and whether its copy is done, then the read. A
close event or a head change holds decisions for three cycles. The bank testbench (`make tb-corr`)
still passes with all 421 dumps bit-exact, and 48 dumps on one sample leave in 2,862 cycles.

| Collector alone | Seed 1 | Seed 2 | Seed 3 | COMB | FF |
|---|---|---|---|---|---|
| before (priority chain) | 53.85 | not run | not run | 1,058 | 675 |
| after (three-stage choice) | 141.80 | 141.42 | 143.74 | 1,182 | 733 |

## Placement with the pipelined collector

The bank as it stands (with the restart fixes and the pipelined collector) was placed once more,
seed 1, without routing (`nextpnr-ecp5 ... --out-of-context --placer static --freq 120 --seed 1
--no-route`, outputs in build/corr/corr_place):

| Figure | Run 7 RTL | Pipelined collector |
|---|---|---|
| LUT4 / CCU2C / DPR16X4 | 46,911 / 4,437 / 1,026 | 47,901 / 4,541 / 1,026 |
| TRELLIS_COMB | 64,583 (77%) | 65,889 (78%) |
| TRELLIS_FF | 50,406 (60%) | 50,642 (60%) |
| Fmax estimated after placement, seed 1 | 35.89 MHz | 42.05 MHz |

The collector is no longer the limit, but the estimate is still far below 120 MHz, and the bank
misses even the image's 90 MHz. nextpnr gives no path before routing, so the cause is not known.
The likely places are the links that cross the die in one register stage: the collection chain
between lanes that the placer puts far apart, the late and overrun pulses of all 24 lanes added in
one cycle in corr_bank, and the close and done marks into the collector.

## Registers merged across lanes

A fan-out count over the synthesized netlist of the placement above (build/corr/corr_place/corr_bank.json)
found the cause of the 42 MHz. Yosys had merged equal registers of different lanes. One tree leaf fed
all 24 lanes (its enable, as the lanes' context bit, had 6,794 loads), and the lanes' command registers
had become one copy, whose data bits had 576 to 720 loads and context bit 914. Every lane's settings thus
hung off one register somewhere on the die, which fits the slack histogram of that run, with about
17,000 endpoints short by up to 15 ns. The `(* keep *)` on the declarations did not prevent it. In a test of two equal
registers, keep on the declaration left one flip-flop and keep on the always block left two.

We changed three things, and each version was synthesized and placed by hand in build/corr/bank_fix1 to
bank_fix3 with the commands that `make corr-place` now holds (seed 1 with routing started after a
pre-route script that lists the longest nets, further seeds with `--no-route`):

1. keep on the always blocks of the tree and of the command and read fan-out, and the lane's command
   register loads only on a command for its own lane. Read requests got a root register. The marks, the
   late and overrun pulses and the chain pass one more register near their branch, and the counts are
   summed per branch (corr_bank.rst, Dump collector).
2. 18-bit segment sums (lane run 12), which saves 104 COMB cells and 100 flip-flops per lane.
3. After step 2 the longest nets of the placement were still the branch copies, for example

       distance  loads  net (Manhattan tiles between driver and furthest load)
            112     24  command_addr_branch[0][0]
            110     24  command_data_branch[0][25]
            104     28  u_tree.branch_tag[0][4]

   so the four branch copies of each bus were one register. keep is lost on the elements of an unpacked
   array (sample_tree alone: 993 flip-flops instead of 1,089), so every branch copy is now a variable of
   its own generate block.

`flow/ooc/check_lane_fanout.py` reads the synthesized bank and fails when two lanes or two branch copies
share a net. It failed on the netlist of the pipelined collector (154 shared bits) and after step 1 and
step 2 (80 bits each, the branch copies), and passes after step 3.

| Figure | Pipelined collector | Step 1 | Steps 1, 2 | Steps 1 to 3 |
|---|---|---|---|---|
| LUT4 / CCU2C / DPR16X4 | 47,901 / 4,541 / 1,026 | 47,542 / 4,725 / 1,026 | 45,495 / 4,485 / 1,026 | 45,528 / 4,485 / 1,026 |
| TRELLIS_COMB | 65,889 (78%) | 65,990 (78%) | 63,463 (75%) | 63,496 (75%) |
| TRELLIS_FF | 50,642 (60%) | 52,678 (62%) | 50,278 (60%) | 50,518 (60%) |
| Nets shared between copies | 154 | 80 | 80 | 0 |
| Fmax estimated after placement, seed 1 | 42.05 MHz | 97.88 MHz | 92.91 MHz | 92.38 MHz |
| Same, seed 2 | not run | not run | 94.22 MHz | 94.49 MHz |
| Same, seed 3 | not run | not run | not run | 94.54 MHz |

The estimate went from 42 to about 93 MHz, above the 90 MHz at which clk_core is constrained in the
image but short of the 120 MHz for a unit alone, with roughly 2,000 endpoints failing 120 MHz on seed 1.
Step 3 did not raise it. The longest timed nets are now the branch copies reaching the lanes of their
own branch, which the placer does not keep together (u_tree.branch_tag[42], 7 loads over 97 tiles,
command_addr_branch[10], 6 loads over 97 tiles). The next step would be a placement region per branch
or one more register level in front of each lane, which we did not try.

The bank testbench (`make tb-corr`) passes after every step with all dumps bit-exact, and 48 dumps on one
sample now leave in 3,029 cycles (2,862 before, within the new bound of 3,873). `make lint-corr` is clean.

## Not done

No routed figure exists. Routing of steps 1 and 2 was started and stopped when the next version was
ready, and routing of seed 1 of step 3 was still running at the end of this work (build/corr/bank_fix3).
The nextpnr figures above are placement estimates, which for the lane alone were about 10% below the
routed result (112.2 against 124.8 MHz, lane run 11, seed 1). Hold timing and grade 7 were not looked at.

## Routing of step 3

Two seeds of the step 3 netlist were routed alone at 120 MHz
(`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static --freq 120`, seeds 1 and 2) and stopped after 70 minutes, when the lanes
had changed again (runs/lane_area.md). Router1 had not converged: seed 1 still
had 104 arcs to route after 2,756 s, with batches of over 500 s, and seed 2
1,418 arcs after 2,549 s.

    Info:     379000 |    62808     310292 |  513   471 |       104|     528.98    2755.92|

A bank of 75% of the device alone is near what this router closes in an hour,
so a routed figure of the bank needs either the smaller lanes or a floorplan
that keeps each branch's lanes together. Neither routed figure exists yet.
