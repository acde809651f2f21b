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

# Whole image: second round of place and route

The first round ended at "the image has to come down or be placed in
regions". Before cutting anything we ran the placers again on an idle machine
with several threads, to tell the fill apart from the machine load, and read
router2's congestion maps. All runs used nextpnr-ecp5 0.11.1 on grade 8 with
the image's LPF, one process per run, three threads each, side by side with
other jobs (load 5 to 9 on 15 cores):

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json adamello_top.json \
      --lpf constraints/adamello.lpf --placer static --seed N --threads 3 \
      --router router2 --router2-heatmap heat

Placement and routing of the last netlists ran as two steps, `--no-route
--write placed.json`, then `--no-pack --no-place` on that file.

## What happened

| Netlist | COMB cells | Placer, seed | Placement | Routing | Result |
|---|---|---|---|---|---|
| commit e591eb5 | 74,646 (89%) | static, 1 | legalised, HPWL 543,481 to 929,905; SA 648 s to 789,744 | router2 overuse 65,911 at iteration 6, 67,943 at 7 | stopped, rising |
| commit e591eb5 | 74,646 | static, 2 | strict legalisation still running after 55 min | router1, not reached | stopped |
| commit e591eb5 | 74,646 | heap, 1, beta 0.9 and 0.97 | no first iteration after 27 and 35 min | not reached | stopped |
| commit dbf639e | 74,791 | sa, 1 | initial placement at 102,000 of 138,497 cells after 10 min, no progress | not reached | stopped |
| commit dbf639e | 74,791 | static, 1 | strict legalisation still running after 25 min | not reached | stopped |
| dbf639e, carry outs unhooked | 73,659 (88%) | static, 1 | HPWL 546,143 to 915,872; SA 844 s to about 767,000 | router2 overuse 56,472 at iteration 6, 74,768 at 11 | stopped, rising |
| the same, placement reused | 73,659 | static, 1 | as above | router1, see below | see below |
| dbf639e, carry outs unhooked | 73,659 | static, 3 | strict legalisation still running after 60 min | not reached | stopped |
| commit a49ab25 | 73,659 | static, 2 and 4 | strict legalisation still running after 50 and 60 min | not reached | stopped |

nextpnr's estimates after placement, not routed figures, were 66.73 MHz for
clk_core and 62.08 MHz for clk_mem on the first row, and 72.82 and 77.59 MHz
on the carry-out netlist, against 90 and 100 MHz.

Three things came out of the congestion maps and the netlists.

* The clk_core reset was the most congested net of 51,187 (848 overused wires
  at iteration 7). It reached 9,871 flip-flop reset inputs from one inverter
  through the fabric, and the clk_mem reset another 3,578. Both now leave
  their synchronizers through a DCCA onto global lines (commit dbf639e), and
  neither appears among the congested nets of the later runs.
* nextpnr gives every carry chain whose last COUT is connected a pass-out
  cell, also when that net has no load, and 566 of the 594 chains had such a
  net. `tools/carry_outs.py` unhooks them after synthesis (commit 6336d76,
  1,132 COMB cells less). Mapping adders up to 5 bits to LUTs instead of 8 was
  then tried once and gave 74,516 cells, so the limit stays.
* The rest of the overuse is spread over the whole die. The lanes hold 58% of
  the overused wires at iteration 6 of the carry-out run and about 54% of the
  COMB cells, the searchers 9.5%, the loop engine 7.3%; the most congested
  single nets were the constant GND net (325 wires) and the sample tree
  enables (about 100 each). This is the fill, not one hot spot.

The lanes and the searchers were then made smaller with proven-equal RTL (lane
area, third pass; searcher area, third pass), and commit 87157a6 packs to
70,532 COMB cells (84%).

The one placement that finished (carry-out netlist, seed 1, 22 minutes to the
end of the SA refinement) was routed again with router1 from the saved
placement. It started with 374,247 arcs and had 28,108 arcs left after
2 h 50 min of routing (10,225 s of router time), with the rate still falling, when it was stopped. The 84%
netlist of 87157a6 (the netlist of a copy of the tree that differed from the
commit in three comments) reached strict legalisation on seeds 1 and 2 after
about 10 minutes, and neither had finished it after 110 minutes, when both were stopped.

The picture shows the placement of the 88% run, one column of pixels per
slice position, drawn by the placement picture of `tools/pnr_report.py` from
the placed netlist: the lanes (blue) fill the left three fifths of the die,
the searchers (yellow) the lower right, the eMMC controllers, host units and
recording the upper right.

![Placement of the 88% netlist, seed 1](top_placement_88.png)

## Conclusion

The reset lines took the most congested net out of the fabric, the unhooked
carry outputs 1,132 cells, and the proven-equal area passes brought the fill
from 89% to 84%. That was not enough for nextpnr in
the time of these runs: placement legalisation succeeds on some seeds only,
router2 diverges after its sixth iteration, and router1 converges too slowly.
The estimates after placement (72.8 MHz for clk_core, 77.6 MHz for clk_mem)
are also far below the constraints, so a routed image will need the units
kept together (placement regions in the pre-place script, which the static
placer's global step ignores, or a placer that honours them at this fill) as
well as a lower fill. No routed figure, hold figure or bitstream of the whole
image exists yet. Not run here: grade 7, the update image, any seed of the
84% netlist to the end of placement.

# Whole image: third round, the flip-flop tile rule

The second round ended with strict legalisation running past 110 minutes on
the 84% netlist. This round looked for the reason. All runs used the netlist of
commit 80073a9 (RTL of 87157a6: 70,532 COMB cells, 62,189 flip-flops, 1,104
TRELLIS_RAMW) or variants of it, nextpnr-ecp5 0.11.1, grade 8, the image's LPF,
the static placer with `--no-route`, two or three threads per run, four to six
runs side by side on 15 cores.

## Cause

nextpnr lets the eight flip-flops of an ECP5 logic tile share one clock net and
one LSR net, and the two of a slice one clock enable (the arch's tile validity
check, read in its source). The placer's global step does not see this rule, so
its strict legaliser has to find, for every flip-flop, a tile whose other
flip-flops have the same clock and LSR. `tools/control_sets.py`, now run by
`make pack`, counts the groups:

    control_sets: 62189 flip-flops in 377 clock and LSR groups, 3163 with their clock enables
    control_sets: at least 8148 of 10455 logic tiles hold flip-flops (77.9%)
    control_sets: 293 groups below 64 flip-flops, 3327 flip-flops in them

Most of the small groups are synchronous clears that Yosys maps onto LSR
(about four per lane, six per searcher), and every domain also splits into
flip-flops without reset and flip-flops on the domain reset. The lanes and the
searchers, 70% of the logic, have about as many flip-flops as COMB cells, so
in their part of the die nearly every flip-flop site is needed and the tile
rule leaves the legaliser few places. The 1,104 distributed RAMs also block
the two COMB cells beside each RAMW, so the COMB cells in use are effectively
87% of the die, not 84%.

A diagnostic netlist settled it. With every flip-flop's LSR moved to its
domain's reset (three groups, so not a working design), the same placement
legalised in about two minutes, where every real netlist ran for 30 to 90
minutes without finishing:

| Netlist | COMB | Tile groups | Placement | Legalisation |
|---|---|---|---|---|
| 80073a9 | 70,532 | 377 | seeds 1, 2, 3 | not finished after 91, 67 and 46 min, stopped |
| 80073a9, lane block RAMs and multipliers fixed | 70,532 | 377 | seeds 1, 2 | not finished after 62 and 17 min, stopped |
| sync resets below 32 flip-flops in LUTs | 71,562 | 143 | seed 1 | not finished after 75 min |
| the same, lanes' and searchers' reset-less flip-flops on the core reset, fixed lanes | 71,562 | 143 | seeds 1, 2 | not finished after 45 and 31 min |
| sync resets below 64 in LUTs, fixed lanes | 72,807 (87%) | 102 | seed 1 | not finished after 64 min |
| sync resets below 128 in LUTs, fixed lanes | 77,587 (92%) | 34 | seed 1 | not finished after 31 min |
| reset-less flip-flops on the domain reset only, fixed lanes (diagnostic) | 70,532 | 375 | seed 1 | not finished after 13 min, stopped early |
| sync resets on the domain reset only, fixed lanes (diagnostic) | 70,532 | 26 | seed 1 | not finished after 13 min, stopped early |
| every flip-flop on its domain's reset, fixed lanes (diagnostic) | 70,532 | 3 | seed 1 | 2 min, HPWL 537,000 to 712,000, SA refinement to about 620,000 |

So the placement needs very few flip-flop groups in the lanes and searchers,
and both kinds of split (synchronous clears, reset-less against reset) count.
Moving the clears into LUTs is no way out: groups below 128 flip-flops cost
7,055 COMB cells, and 34 groups were still too many. The last two diagnostic
rows were stopped after 13 minutes, so they show only that neither split alone
is enough in that time.

## Fixed lane hard blocks

`flow/floorplan/anchor_lanes.py`, now the pre-place script of `make pnr`, fixes
the two block RAMs and two multipliers of every lane in a grid (floorplan
section of the pin and bank plan). On seed 1 it halved the wirelength added
when the block RAMs and multipliers are legalised (HPWL delta 82,269 against
168,185) and left 542,505 before logic legalisation against 588,775. It does
not help the logic legalisation, which the tile rule decides.

## Timing of the diagnostic placement

nextpnr's estimates after the SA refinement of the diagnostic placement were
72.72 MHz for clk_core and 66.98 MHz for clk_mem, against 90 and 100 MHz, and
95.14 MHz for the USB clock against 60. These are estimates of a netlist whose
resets differ from the design, not figures of the image.

## What follows

The lanes and searchers need their registers in one LSR group per domain:
every register on the core reset, as the clocks section already says a core
reset clears their state, and the synchronous clears written as enables or
gating that need no LSR, in the RTL, with the unit benches and the model
comparison as the check. That was not done in this round. No routed figure,
hold figure or bitstream of the image exists yet.

## Routing the diagnostic placement

The legal diagnostic placement was routed with router1 from the saved
placement (`--no-pack --no-place`). It routed completely, 363,986 arcs in
about 50 minutes, where the 88% netlist of the second round still had 28,108
arcs left after 2 h 50 min. So once the placement is legal and compact, the
fill routes. In this routing step only the clk_core constraint took effect:
the clk_mem and USB constraints name nets that the placed netlist has renamed
(`$glbnet$clk_mem`), so the router timed them at nextpnr's default.

    Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 107.89 MHz
    Max frequency for clock 'clk_core': 81.27 MHz (FAIL at 90.00 MHz)
    Max frequency for clock '$glbnet$clk_mem': 90.91 MHz

| Clock | Path | Delay | Cause |
|---|---|---|---|
| clk_core | presum register of searcher 3 to an accumulator of `phase[16].chain` | 12.30 ns, 10.32 of it logic | the carry through all 84 cells of a chain of four phases, although the blocking half cells stop every real carry after 21 halves |
| clk_mem | `record.enable_next` to a register of the hub, through eMMC 0's buffer and the hub's offload FIFO | 11.00 ns, 9.17 of it routing | three hops across 45 columns each between the recording unit (x 88) and the register hub (x 43) |
| clk_usb | host response RAM to the CRC of the transmit byte | 9.27 ns | meets 60 MHz |

The searcher now puts two phases on a chain, not four (`CHAIN_PHASES`), which
takes the analysed carry to 42 cells. The clk_mem path needs the recording
flag to reach the hub through a register of its own, which was not done here.
These figures come from a netlist whose resets differ from the design, so they
only show where the image's limits will lie.

The picture shows this placement (lanes blue, searchers yellow, one column of
pixels per slice position). The fixed hard blocks keep each lane's RAMs and
multipliers in the upper left, but the lanes' logic still spreads over most
of the die, with the searchers in the lower right.

![Placement of the diagnostic netlist with the lane hard blocks fixed](top_placement_fixed_lanes.png)
