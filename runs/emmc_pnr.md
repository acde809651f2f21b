# eMMC controller on its own pins, grade 8 and 7, 100 MHz

Run: `make emmc-pnr` (and `make emmc-pnr EMMC_SPEED=7`). It synthesizes
`flow/emmc/emmc_pnr_top.sv` with `rtl/emmc/*.sv` through `flow/synth.tcl`
(Yosys `synth_ecp5 -nowidelut`), appends the `emmc0_*` lines of
`constraints/adamello.lpf` to `flow/emmc/emmc_pnr.lpf`, and runs nextpnr-ecp5
`--85k --package CABGA554 --speed 8 --freq 100` on seeds 1 to 3 side by side.
The harness feeds the ring-side ports from a 150-bit shift register and folds
the 87 outputs into one flip-flop, so every port starts or ends at a flip-flop.
The unit cannot be placed `--out-of-context`, because nextpnr accepts DDR I/O
cells only on pin-constrained PIOs. All runs used the working tree of rtl/emmc
before its first commit. The final files hash to 8f7a505ecd77 (first 12 hex
digits of the SHA-256 of `cat rtl/emmc/*.sv`).

## Cause and fix

The first run did not pack. Yosys merged the eight identical tristate enable
flip-flops of DAT into one, and nextpnr then refused it as an I/O flip-flop:

    ERROR: Failed to pack flipflop 'unit.pins.dat_oe_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

Kept apart, each copy failed the same way, so nextpnr does not place enable
flip-flops in an I/O cell that also holds an IDDRX1F. The enables now sit in
the fabric without `syn_useioff`, the data flip-flops stay in the I/O cells, and
a write drives all DAT lines high for the half clock before the start bit so
the late enable cannot reach the start bit.

The second run met 100 MHz by little. Its path ran from the read FIFO pointers
through the free-space subtraction and the flow-control compare into the
clock-run signal, and from there through the combinational tick into every
engine. The clock-hold decision and the clock-run signal are now registered,
which stops the clock one cycle later, well inside the FIFO margins.

The third run was limited by the write FIFO's block RAM, whose 4.26 ns
clock-to-output fed the byte select, the CRC input select and the CRC16 step in
one cycle:

    clk-to-q  4.26  4.26 Source unit.write_fifo.memory.0.0.DOB13
    routing   1.65  5.91 Net unit.write_data[31] (73,22) -> (73,9)

Both FIFOs now copy the RAM output into a fabric register before use. The last
path runs from the CRC registers through the zero test of all sixteen CRCs into
the read state machine (8.3 ns).

The CRC registers had already lost their asynchronous reset before the first
run. After the fourth run the statistics counters and the wait timers lost it
too, so their clears use the flip-flops' own set/reset input instead of a LUT
per bit. The counters are cleared by a flag that the reset sets.

| Run | Change | Grade 8 Fmax, seeds 1/2/3 (MHz) | LUT4 of the unit alone |
|---|---|---|---|
| 1 | first netlist | did not pack | not measured |
| 2 | enables in the fabric, ones before the start bit | 100.4 / 102.0 / 105.6 | not measured |
| 3 | registered clock hold and clock run | 111.4 / 114.4 / 113.8 | not measured |
| 4 | RAM output registered in both FIFOs | 126.5 / 119.9 / 124.2 | 2,323 |
| 5 | no reset on counters and timers | 129.2 / 127.9 / 120.0 | 1,957 |

Grade 7 on the final files gave 104.5, 107.1 and 105.7 MHz.

    Info: Max frequency for clock '$glbnet$clk_mem$TRELLIS_IO_IN': 129.23 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock '$glbnet$clk_mem$TRELLIS_IO_IN': 104.54 MHz (PASS at 100.00 MHz)

The unit alone uses 1,957 LUT4, 400 CCU2C, 1,681 flip-flops and 2 DP16KD
(`make synth-emmc`). With the harness nextpnr counts 3,033 TRELLIS_COMB and
1,910 TRELLIS_FF.

## What failed or went unchecked

The target was checked to fail: `make emmc-pnr EMMC_FREQ=200 EMMC_SEEDS=1`
exited with status 2 and reported seed 1 as missed. Hold times are not
reported by nextpnr-ecp5, and no path to or from a pin is timed, so the I/O
figures of the eMMC specification section rest on assumed figures only. The
harness clock enters on a pin here, while the full design takes clk_mem from
PLL_M, so the clock tree delays differ from the full design. The enable
flip-flops of CMD and DAT are outside the I/O cells, which the specification's
budget accounts for only through the half clock of driven ones before a write
block.
