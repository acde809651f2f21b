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

## Statistics counters in distributed RAM

Run on commit 0f91808 with rtl/emmc/, doc/spec/emmc.rst and flow/mk/emmc.mk as
in the working tree at 23:50. Area is the packed TRELLIS_COMB of
`emmc_pnr_top` after `nextpnr-ecp5 --pack-only` with the harness pins, as in
the area pass above. Timing is `make emmc-pnr EMMC_FREQ=133`, two seeds side
by side. The final files hash to 8f7440637560 (first 12 hex digits of the
SHA-256 of `cat rtl/emmc/*.sv`).

The eight counters, BUSY_MAX, OCR and CARD_STATUS now sit in one 16-word
distributed RAM (eight TRELLIS_DPR16X4). Events mark their word pending, and a
scan pointer serves the pending words through one incrementer. Completions are
counted in their done cycle and responses written as they arrive, so the eMMC
bench, which reads WRITES_OK two cycles after a completion and CARD_STATUS
thirteen cycles after the last response, passes unchanged. The register read
multiplexer shrank from seventeen sources to six.

| Figure | Before | After |
|---|---|---|
| LUT4 (unit alone) | 1,751 | 1,541 |
| CCU2C (unit alone) | 266 | 155 |
| TRELLIS_DPR16X4 | 0 | 8 |
| TRELLIS_FF (unit alone) | 1,574 | 1,290 |
| DP16KD | 1 | 1 |
| packed TRELLIS_COMB with harness | 2,518 | 2,038 |
| clk_mem, grade 8, seeds 1 / 2 / 3 / 4 | 146.8 / 149.5 / 151.6 / not run MHz | 144.2 / 151.0 / 141.9 / 142.1 MHz |

```
Info: 	        TRELLIS_COMB:    2038/  83640     2%
Info: Max frequency for clock '$glbnet$clk_mem$TRELLIS_IO_IN': 144.22 MHz (PASS at 100.00 MHz)
```

### Cause and fix

The first version met 111.3 and 120.4 MHz. Its path ran from the register bus
through the page decode into the RAM read address, through the RAM, the
32-bit incrementer and a select of zero, response or sum into the RAM write
data (8.98 ns). The select now lives in the carry-chain LUTs
(`emmc_stat_adder`, hand-placed CCU2C with a SAT proof in `make lint-emmc`),
and any read on the bus takes the RAM port, so the page decode left the
address. That gave 128.4 and 124.6 MHz, limited by the BUSY_MAX compare from
the RAM output into the write enable. BUSY_MAX is now served in two visits, a
compare and a write, which gave 132.9, 130.9, 130.1 and 136.4 MHz on seeds 1
to 4.

The remaining misses ran through the data path, not the statistics: the FIFO
count into the clear of all 256 CRC flip-flops, and the device clock tick
compare into every engine. The CRCs are now cleared all through the wait
before a write block, where nothing reads them (142.5 and 134.3 MHz), and the
tick compare is registered a cycle ahead in `emmc_timing`, which is exact
because the half-period counter returns to one exactly when it reaches the
half period. Both changes leave every pin and register value as it was. The
BUSY_MAX word is now copied on its first visit and compared from the copy,
and the events are registered on their way in, which moves the counts one
cycle later and keeps the sequencer decode apart from the scan.

| Step | COMB | Grade 8 MHz |
|---|---|---|
| RAM, scan, one incrementer | 2,049 | 111.3 / 120.4 |
| selects in the carry chain, bus read on the RAM address | 2,028 | 128.4 / 124.6 |
| BUSY_MAX compared on a first visit | 2,017 | 132.9 / 130.9 / 130.1 / 136.4 |
| CRC clear through the write wait | 2,087 | 142.5 / 134.3 |
| BUSY_MAX copy, registered events, tick a cycle ahead | 2,038 | 144.2 / 151.0 / 141.9 / 142.1 |

The packed count moves by up to 70 cells between netlists of nearly equal
logic. The CRC clear step removed logic and still packed 70 cells more.

`flow/synth.tcl` used abc9 with a 5 ns delay target from 23:29 to 23:40. Runs
in that window are not in the tables. With it the committed controller gave
2,416 cells and 130.8 / 133.2 MHz, and our versions 1,993 to 2,030 cells and
123 to 135 MHz.

### What was run

`make lint-emmc` (with the adder proof and its failing plant), `make
tb-mem-emmc` after every step (same device model totals as before, `1028
commands, 17 writes, 163 blocks written, 14 read, 1003 responses`),
`make emmc-counter-plant` (`FAIL: RETRIES went from 0 to 0, two expected`),
and on the final files `make tb-mem-short` (all seven recording scenarios
pass) and `make tb-mem-fail` (21 of 21 plants caught). A scratch
Icarus run with random register reads from reset on showed no unknown output
in 20,000 cycles, and 19,989 unknown cycles with the reset clear removed.

### What failed or went unchecked

Grade 7 (`make emmc-pnr EMMC_SPEED=7`) gave 121.7, 128.2 and 124.1 MHz on
seeds 1 to 3, against 132.2 MHz on seed 1 for the committed files. All meet
the 100 MHz of clk_mem, and the limiting paths were in the data engine, not in
the statistics, but the grade 7 margin is smaller than before.

The latency bounds of the register section were derived by hand. The scratch
instrumented run saw at most 17 cycles from an event to its count, before the
events were registered.
