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

## Area pass and clk_mem margin

Run on commit 2f81ef4 with rtl/emmc/ as in the working tree at 21:15. Area is
the packed TRELLIS_COMB of `emmc_pnr_top` after `nextpnr-ecp5 --pack-only`
with the harness pins, so about 30 cells of each figure belong to the
harness. Timing is `make emmc-pnr EMMC_FREQ=133`. The harness LPF constrains
clk_mem at 100 MHz, so EMMC_FREQ only sets the pass mark of the summary, as it
did for the figures above.

| Figure | Before | After |
|---|---|---|
| LUT4 (unit alone) | 1,957 | 1,766 |
| CCU2C (unit alone) | 400 | 331 |
| TRELLIS_DPR16X4 | 0 | 0 |
| TRELLIS_FF (unit alone) | 1,681 | 1,574 |
| DP16KD | 2 | 1 |
| packed TRELLIS_COMB with harness | 3,033 | 2,635 |
| clk_mem, seeds 1 / 2 / 3 | 129.2 / 127.9 / 120.0 MHz | 148.1 / 151.5 / 151.2 MHz |

```
Info: 	        TRELLIS_COMB:    2635/  83640     3%
Info: Max frequency for clock '$glbnet$clk_mem$TRELLIS_IO_IN': 151.47 MHz (PASS at 100.00 MHz)
```

`flow/synth.tcl` changed while this pass ran: adders and compares of up to 8
bits now go to LUTs. The table uses the script of commit 2f81ef4 for both
columns and for the grade 8 place and route. With the present script the two
versions give 2,890 and 2,518 packed cells (unit alone LUT4 2,005 and 1,751,
CCU2C 337 and 266). The grade 7 run below used the present script.

What changed:

* The two CRC16s of each DAT line no longer trade places every beat. Each has
  its own register, stepped on even or odd beats, so most of their bits are a
  plain shift with a clock enable. A read block's CRC is no longer run through
  the CRCs and tested for sixteen zero remainders. Our CRC is shifted out as on
  a write and compared bit by bit with the one that arrives, which needs one
  flag instead of a 256-bit zero test. EXT_CSD is checked the same way.
* One FIFO now carries writes and reads, because a command does one or the
  other and the FIFO is empty before the next command. It saves a block RAM
  and a set of pointers per controller.
* The FIFO reports full and empty directly instead of through its free and
  ready word counts.
* The response shift register takes the start bit like any other bit instead
  of being cleared, so it needs no load multiplexer.
* The command engine picks its frame bits from the index and argument that the
  sequencer holds for the whole command, instead of keeping a 40-bit copy.
* The device clock divider counts from 1 to the half period, which removes a
  subtraction in front of its compare. This was the worst path.
* The reset and OCR poll timer is 10 bits wide, since it times 1,000 µs at
  most, and the longest busy period is updated on equality, because the
  running period never passes the longest one.

The eMMC bench (`make tb-mem-emmc`) ran after every step above and ended each
time with the same device model totals as before the pass:

```
model: 1028 commands, 17 writes, 163 blocks written, 14 read, 1003 responses
mem_emmc_tb PASS
```

On the final files `make tb-mem-fail` caught all nine eMMC plants, and the
recording bench ran both controllers (results in the recording run record). Two
faults planted in scratch copies of the new logic made `tb-mem-emmc` fail: the
CRC compare switched off ("read with a bad CRC on block 1: ok 1") and the frame
bit taken one place off ("bring-up: not ready within 6000 us").

Two attempts were undone. Deriving the command, argument and response kind
from the issuing phase instead of registering them saved 41 flip-flops but cost
27 LUTs. Counting the words taken from the FIFO in a pointer of their own saved
LUTs but added 32 packed cells, because every new carry chain costs cells of
its own. The packed count also moves by about 30 cells between runs of equal
logic size, from the mapping alone.

## Not met

The target of 2,150 cells is not met. The statistics counters at 0x08 to 0x10
and their read-back cost about 570 LUT equivalents, which we measured by
synthesizing a copy without them, and the register read multiplexer alone is
about 380. Both are fixed by the register table of the specification. The
multiplexer takes 0.93 LUTs per register bit as Yosys and ABC map it, where an
AND-OR of two registers and their selects per LUT would take about 0.65, but
writing the AND-OR out in RTL or keeping its terms made the mapping worse, and
placing LUT4 cells by hand needs a LUT4 declaration that no unit owns yet.

Grade 7, `make emmc-pnr EMMC_SPEED=7 EMMC_SEEDS=1`: 132.2 MHz. Grade 8 again
with the present `flow/synth.tcl`, seeds 1 to 3: 146.8, 149.5 and 151.6 MHz.
