# Correlator bank routed alone with router2

The earlier bank runs never finished routing: router1 still had 590 to 1,185
overused wires after 45 minutes (runs/corr_bank_ooc_grade8.md) and did not
converge in 70 minutes on the later netlist. We ran the same netlists through
nextpnr's router2, which routes the congested regions together:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json corr_bank.json --out-of-context \
      --placer static --router router2 --freq 90 --seed 1 --report report.json

The bank was synthesized with `synth_ecp5 -nowidelut` and checked with
`flow/ooc/check_lane_fanout.py` (0 shared nets in both). The machine was shared
with other runs, so the times are long.

| Bank | COMB | FF | Placement | Routing | Estimate after placement | Routed clk_core |
|---|---|---|---|---|---|---|
| committed lane (commit 2f81ef4) | 56,978 | 37,870 | 433 s | 147 s, 38 iterations | 101.70 MHz | 78.02 MHz |
| lane of the area pass, step v3 | 45,471 | 37,102 | 416 s | 398 s | 98.59 MHz | 83.93 MHz |
| lane of commit fd1996b | 41,934 | 35,782 | see below | 197 s, 81 iterations | 99.75 MHz | 94.89 MHz |

Both routed to zero overuse. The clock is constrained at 90 MHz in the image,
so both miss, by a few hundred endpoints. The worst path of the first run
starts at the lane's context bit, which drives every context select of its lane,
and runs through the slot control (start, step, chip step, close, apply) into
the load select of the carrier frequency word, 12.82 ns with 10.98 ns of
routing. The worst path of the second run goes from the header capture enable
through six LUT levels of the block RAM write data into `DIA`, 11.91 ns, with
2.0 to 2.8 ns on the nets between the levels. A lane placed alone is compact
and does not show either path.

## Decision

`make pnr` uses router2. The lane gets copies of its context bit, a start flag
that is one LUT after it, and a registered block RAM write port.

## Final lane

The bank with the lane as committed in fd1996b (its port B address and data
registered, the context bit copied, start and apply one register each) routed
to zero overuse and met 90 MHz alone, 94.89 MHz. Its worst path, 10.54 ns with
1.94 ns of logic, now runs from the context bit of the third pipeline stage
through the restart test and the engine's context select into the synchronous
clear of an operand register (`operand_q`, LSR pin); the register write data
paths into the block RAM are gone from the top of the list.

    Info: Max frequency for clock 'clk_core': 94.89 MHz (PASS at 90.00 MHz)
    check_lane_fanout: 0 net bits shared between lanes or branches

## Not run

Grade 7, other seeds, and 120 MHz for the bank, which would be the third of
margin that a unit alone should keep.
