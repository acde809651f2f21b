# Quality monitor area and timing, bit for bit

The quality monitor was about 4,600 LUT-equivalents (LUT4 plus two per CCU2C in
Yosys) and 5,200 TRELLIS_COMB after packing, and alone it reached only 62.9 MHz
against the 120 MHz that core-domain units are timed at. We rewrote the datapath
of `quality_top` around the same ports, queues and records and ran it out of
context after each step with `flow/ooc/run_ooc.sh quality_top <dir> 120 8
"1 2 3"` on the working tree (the same Yosys and nextpnr-ecp5 settings as the
searcher). The first 12 hex digits of the SHA-256 of `quality_top.sv` name
each run. The last row is `make quality-ooc` on the file as it stands.

| Run | quality_top.sv | Change | LUT4 + 2 CCU2C | COMB | FF | RAMW | DP16KD | MULT18X18D | clk seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| before | 0fe7fd030ba8 | | 4,593 | 5,197 | 2,512 | 71 | 9 | 4 | 62.9 (seed 1 only) |
| a | 6ebcad7b68df | serial shift and logarithm, band state in distributed RAM | 3,139 | 3,831 | 2,371 | 85 | 9 | 4 | 87.9 / 90.7 / 93.5 |
| b | cbceea43a40c | band averages and counts split, mean operands registered | 2,997 | 3,727 | 2,289 | 86 | 9 | 4 | 88.7 / 85.1 / 88.0 |
| c | 6e7e02fb19e2 | block RAM outputs registered before arithmetic | 3,035 | 3,725 | 2,389 | 86 | 9 | 4 | 114.3 / 123.9 / 111.0 |
| d | e258e7d9891f | blockage decided a cycle before the write | 3,028 | 3,718 | 2,394 | 86 | 9 | 4 | 129.3 / 125.6 / 125.8 |
| e | 88eb7ab52b7a | new INT_SET and INT_CLEAR defaults, CR and CF loaded at the first tracked statistic | 3,090 | 3,780 | 2,393 | 86 | 9 | 4 | 130.2 / 128.0 / 126.2 |
| e' | same as e | `make quality-ooc` | 3,090 | 3,780 | 2,393 | 86 | 9 | 4 | 130.2 / 128.0 / 126.2 |
| final | 7dddffa59a9f | larger lookback registered, `make quality-ooc` | 3,106 | 3,796 | 2,425 | 86 | 9 | 4 | 143.8 / 147.0 / 135.4 |

## Cause and fix

The old datapath did its arithmetic in wide single-cycle blocks: the average
step with a barrel shift by K behind the block RAM read, a 44-bit leading-one
encoder and a 44-bit normalizing shifter for each logarithm, and the per-band
arrays read and written through three different indices (the status band, the
band of the channel's last status and the statistic's band). Its critical path
ran from the hold RAM through the average step:

    clk-to-q  4.10  4.10 Source hold_mem.0.1.DOA1
    ...
    (62.87 MHz, seed 1)

The monitor has about 1,600 cycles per dump, so the shifts now run one bit per
cycle. The difference of the average step is shifted K times in its register,
and a logarithm shifts its operand up until the leading one reaches bit 43
while the exponent counts down. The per-band state went into distributed RAM
behind one band index, the averages written only with a band statistic and the
channel sum and counts read and written back in one cycle. The channel averages
and the membership of the channel's last status share one block RAM word, and
the six reduced sums of a dump pass through one shift chain into the squarer,
whose prompt and noise sums share one adder. Runs c and d then registered the
block RAM outputs, the mean operands, the C/N0 product and the blockage verdict
before they feed further arithmetic. Run e was limited (7.68 ns on seed 1, and
106.8 MHz on grade 7) by the compare of the two lookbacks followed by the event
tag subtraction into the record register, so the larger lookback is now
registered. The slowest path of the final run (seed 3, 7.39 ns) is the band
mean, from its registered operands through the multiplier:

    clk-to-q  0.40  0.40 Source mean_scale_TRELLIS_FF_Q.Q
    ...
    setup     0.00  7.39 Source mean_product_TRELLIS_FF_Q_15.DI

A channel status now takes at most 131 cycles and a band statistic 11.

## Faults of the previous RTL

The previous `quality_top` did not match the model. Its average step took the
prompt or noise operands one state late, so every non-first dump folded the
noise power into AP and the prompt power into AN. It cleared a blockage whenever
interference was set, while the section clears it only when `CR - CF` falls
below `BLOCK_CLEAR`. A status or statistic arriving at a full queue overwrote
the oldest entry instead of being dropped. With `AN = 0` it reported a C/N0,
where the model reports 0. All four follow the section and the model now.

## Checks

There is no open-loop bench of the monitor in tb/ yet, so we wrote one in the
build tree. It drives `quality_top` and the model's quality monitor
(libadamello_model.a through DPI) with the same dumps, statuses and band
statistics, one item or one burst at a time, and compares every record in
order. It covers random sums from 2^4 to 2^27, first, excluded and interleaved
statuses, every state, bursts of eight statuses, back pressure on the dump
stream and on the record stream, several values of K, and thresholds that let
both verdicts move. The model has no event records in its C interface, so the
bench checks the switch, failure and reset events against the event table of
the section.

| RTL | Records compared | Channel | Band | Event | Band records blocked / with interference | Errors |
|---|---|---|---|---|---|---|
| final | 5,848 | 3,797 | 1,988 | 63 | 143 / 666 | 0 |
| before | 5,842 | 3,797 | 1,986 | 59 | 141 / 665 | 3,157 |

Runs a to c matched the model as it stood before its band step changed. The
same bench read back the INT_SET, INT_CLEAR, CN0_SHIFT and BLOCK_MIN_REF reset
values and the RECORDS count. The longest sequences it saw were 106 cycles for
a status and 11 for a statistic. `make lint-quality` is clean (Verilator -Wall,
Icarus, Yosys read_slang with a hierarchy check).

## Not met or not checked

The goal was about 2,800 LUT-equivalents. We reached 3,106. What is left is
mostly the record assembly with the event tag arithmetic (about 590, from a
synthesis with the records tied off) and the register read multiplexer (about
280 LUT4). The distributed RAM went from 71 to 86 cells. Queue overflow, the
status queue full flag and resets in mid-traffic were not run in the bench. The
bench is in the build tree and is not committed.

## Grade 7

The same script with speed 7 on the final file gives 125.1, 119.1 and 128.9 MHz,
so seed 2 misses 120 MHz. Its path runs from the hold RAM output through the
prompt or noise select into the operand register (8.40 ns, with a 5.05 ns block
RAM clock-to-output on grade 7). A variant that read both channel RAMs through
one more register stage was synthesized but not placed. Yosys kept that stage in
the fabric rather than in the block RAM output register, at a cost of 180
flip-flops and 34 LUTs, so it was dropped. Run e had given 114.2, 106.8 and
107.6 MHz on grade 7.

