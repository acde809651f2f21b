# Loop engine alone at 120 MHz, grade 8

Run: `make loop-ooc` (one seed), which calls `flow/ooc/run_ooc.sh loop_top
build/loop/ooc 120 8 "1"` on `rtl/common/gnss_pkg.sv` and `rtl/loop/*.sv`
(Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--85k --package CABGA554 --speed
8 --out-of-context --placer static --freq 120`). Every run used the working
tree of rtl/loop before its first commit. Runs 1 to 5 used seed 1 only. Runs 6
and 7 used seeds 1 to 3 (seeds 2 and 3 through `flow/ooc/run_ooc.sh` directly,
same arguments). The last run is on `loop_engine.sv` with SHA-256 prefix
1b3dea0d83e7 and `loop_code_pkg.sv` 4e9ae9de28ac.

## Cause and fix

The first engine was a hard-wired state machine. Yosys gave it 13,763 LUT4 and
1,677 CCU2C, because each of its steps had adders and multiplexers of its own.
We rewrote it as a microcoded machine with one 64-bit datapath, which brought
the LUT4 count to about 3,100.

The microcoded engine then ran at 62.6 MHz. Its path began at the program block
RAM, whose clock-to-output is about 4.1 ns, and went through the register file,
the shifter and the result multiplexer back into the register file:

    clk-to-q  4.10  4.10 Source engine.ir_DP16KD_DOA9.DOA6
    ...
    setup     0.00 15.97 Source engine.registers.1.30$DPRAM_COMB1.WD

We registered the program RAM output once more in the fabric and fetch two
instructions ahead, so a taken branch now costs three cycles. The next limits
were the shifter (it now shifts by whole bytes in the instruction's cycle and
by the rest in a second cycle) and the start window check (it now compares a
registered start tag one cycle later). Run 6 saved about 90 LUTs (flag and
quotient reads through the input port multiplexer, narrower counters) but
fell below 90 MHz on seeds 2 and 3, through the branch compare, which gated
the enable of the whole fetch pipeline. In run 7 the fetch runs on behind a
taken branch, whose refill overwrites it anyway, so the compare only reaches
the program counters. Its worst path now goes from the instruction register
through the register file to the coefficient RAM address and back through the
input port multiplexer, 2.02 ns of logic and 8.49 ns of routing:

    clk-to-q  0.40  0.40 Source engine.ir_TRELLIS_FF_Q ...
    ...
    Sink registers.coefficient.1.11$DPRAM_COMB0.A

| Run | Change | Fmax, seed 1 | TRELLIS_COMB |
|---|---|---|---|
| 1 | microcoded, one-cycle fetch | 62.62 MHz | 4,388 |
| 2 | program RAM output registered | 80.38 MHz | 4,380 |
| 3 | shifter result registered | 87.16 MHz | 4,292 |
| 4 | start window check registered | 87.75 MHz | 4,295 |
| 5 | shifter split into byte and bit steps | 95.76 MHz | 4,253 |
| 6 | flags and quotient through the input ports | 91.00, 88.81, 89.88 MHz | 4,164 |
| 7 | fetch not gated by the branch compare | 95.18, 96.01, 97.68 MHz | 4,134 |

Run 7 uses 4,134 TRELLIS_COMB, 1,928 TRELLIS_FF, 113 TRELLIS_RAMW, 8 DP16KD and
4 MULT18X18D.

## Open

The engine meets the 90 MHz constraint of clk_core on all three seeds of run
7, by 5 to 8 MHz, but misses the 120 MHz that a core unit should reach alone.
It is about 1,100 LUTs above the specification's 3,000, and its 8 block RAMs
include the input buffer (2) and the program (2). Grade 7 was not run. The
cycle counts behind the busy-time figures in the loop engine section were
taken again on the RTL of run 7 (a taken branch and a shift each cost one
more cycle than in run 1), from a one-channel simulation that is not part of
the repository.
