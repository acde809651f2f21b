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

| Figure | Run 7 RTL | As it stands |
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

## Not done

No routed figure exists for the bank: the first two seeds were stopped unrouted after 45 minutes
and the placement of the fixed bank finished at 16:56. Hold timing was not looked at.
