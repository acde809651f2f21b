# Whole image: first place and route attempts

After the area pass the image fits the LFE5U-85F: the pack of commit 0c5ba30
(`make pack` in the CI run of a clean clone) needs 75,355 TRELLIS_COMB of
83,640 (90%), 62,089 flip-flops (74%), 166 DP16KD (80%) and 76 MULT18X18D
(49%). We placed and routed that netlist, and two working-tree netlists of the
same evening with the same counts, on grade 8 with the image's LPF:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json adamello_top.json \
      --lpf constraints/adamello.lpf --placer static --router router2 --seed N

The machine ran other jobs beside these, so the times are long.

## What happened

| Netlist | Placer, seed | Placement | Routing | Result |
|---|---|---|---|---|
| working tree 21:59, 75,426 COMB | static, 1 | strict legalisation of 86,031 cells still running after 51 min | not reached | stopped |
| working tree 22:25, 75,355 COMB | heap, 2 | main analytical placer gave no further output in 40 min | not reached | stopped |
| working tree 22:25, 75,355 COMB | static, 2 | 49 min, SA refinement 713 s | router2 overuse 73,933 at iteration 6, rising to 89,008 at iteration 9 | stopped |
| commit 0c5ba30, 75,355 COMB | static, 1 | SA refinement 825 s | router2 overuse 64,035 at iteration 5, 82,771 at iteration 10 | stopped after 55 min |
| commit 0c5ba30 | static, 3 | SA refinement 974 s | router2 overuse 66,059 at iteration 5, 88,343 at iteration 10 | stopped after 55 min |
| commit 0c5ba30 | static, 4 | SA refinement 826 s | router2 overuse 66,611 at iteration 5, 85,130 at iteration 10 | stopped after 55 min |
| commit 0c5ba30 | static, 2, router1 | SA refinement 762 s | 181,711 of 385,006 arcs left after 32 min of routing | stopped |
| commit 966e790, 74,703 COMB | static, 4, placement only | strict legalisation of 86,383 cells still running after 40 min, on an otherwise idle machine | not asked for | stopped, so no placement picture |

The static placer's strict legalisation is where the fill shows. On the run
that got through it, it moved cells far enough to raise the wirelength estimate
from 568,633 to 953,400 before refinement:

    Info: HPWL after legalise: 568632.625000 (delta: 208905.843750)
    Info: HPWL after legalise: 953400.000000 (delta: 372859.562500)
    Info: Max frequency for clock '$glbnet$clk_mem': 69.05 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock 'clk_core': 66.21 MHz (FAIL at 90.00 MHz)

The two frequencies are nextpnr's estimate after placement, not routed
figures. The three router2 seeds of commit 0c5ba30 gave 55.8 to 66.5 MHz for
clk_core and 60.5 to 69.9 MHz for clk_mem by the same estimate (their
legalisation raised the wirelength estimate to 936,358 to 954,752). The router then did not converge: its overuse grew from one iteration
to the next. The correlator bank alone (50% of the COMB cells) routed to zero
overuse in 38 iterations with the same router (runs/corr_bank_routed.md), so
the congestion comes from the fill of the whole die.

## Conclusion

At 90% of the COMB cells the image packs but neither placer gives a placement
that router2 can route in the time of a run. The image has to come down further
(we estimate to about 80%) or be placed with regions that keep each unit
compact; neither was done here. No routed figure, hold figure or placement
picture of the whole image exists yet.
