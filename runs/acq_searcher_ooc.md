# One searcher alone at 120 MHz

Run: `make acq-ooc`, which calls `flow/ooc/run_ooc.sh searcher build/acq/ooc 120
8 "1 2 3"` on `rtl/acq/searcher_cos_rom.sv` and `rtl/acq/searcher.sv` (Yosys
`synth_ecp5 -nowidelut`, then nextpnr-ecp5 `--85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120 --timing-allow-fail`, seeds 1 to 3
side by side, so a missed target still gives a report). Each run used the
working tree of rtl/acq before its first commit. The first 12 hex digits of the
SHA-256 of `searcher.sv` identify each run below. The last run, r8, is
`make acq-ooc` on the file as it stands (5ee5886f7525).

## Cause and fix

The first run missed 120 MHz on two seeds. Its critical path began at the
snapshot distance register and went through the comparison that schedules the
next snapshot into `cap_start`, which fans out to the tag latch, both code
advance NCOs and the snapshot write. Another seed failed through the shared
multipliers, which had the operand select and the multiply in one cycle. We
replaced the schedule comparison with a down-counter and a registered due flag,
and registered the multiplier operands after the select.

That exposed the snapshot read. The ten block RAMs of the snapshot had their
outputs selected in the same cycle as the multiplier operand select, behind a
4.26 ns block RAM clock-to-output:

    clk-to-q  4.26  4.26 Source snapshot.0.3.DOB1
    ...
    setup     0.00 10.36 Source mul_x[1]_TRELLIS_FF_Q_8.DI

The snapshot is now ten explicit banks of 4,096 samples, and each bank output
is registered in the fabric before the bank select. The replay pipeline grew by
one stage. The next runs were limited by control decisions taken from
combinational compares (dwell and pair counters against their limits, the end
of the replay, the next group's presum address), which now come from registers
that lag their sources by one cycle where no state needs them sooner. The
carrier table kept the lookup and the sign in one cycle (7.9 ns on seed 3), so
the sign is applied one stage later, and the threshold test now compares the
finished product in a register of its own. A grade 7 run of r7 was limited by
the end-of-setup compare, which now comes from a register, and the sample leaf
and the published count are now registered together on entry, so that the far
end of the sample tree drives no logic in the searcher.

| Run | SHA-256 of searcher.sv | Change | clk_core seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|
| r0 | 5ac908545153 | first build | 105.5 / 105.1 / 120.1 |
| r1 | 91b3bba4bec2 | schedule down-counter, registered multiplier operands | 104.5 / 96.6 / 105.0 |
| r2 | 67ba348a4623 | snapshot in registered banks | 113.8 / 113.7 / 107.7 |
| r3 | 79736ec7ef30 | registered dwell and pair flags, registered starts | 125.6 / 112.7 / 129.2 |
| r4 | 11fd18702f28 | registered end of replay and group flags | 133.6 / 130.5 / 124.8 |
| r5 | 74828446cb53 | table sign one stage later | 133.6 / 131.6 / 129.1 |
| r6 | 0c5429173ffe | registered threshold test | 131.3 / 140.3 / 132.7 |
| r7 | d7f7ee17705a | simulation-only assertions, same netlist as r6 | 131.3 / 140.3 / 132.7 |
| r8 | 5ee5886f7525 | registered end of setup, leaf and count registered on entry | 147.2 / 155.3 / 149.7 |

All figures are nextpnr's post-route fmax. The critical path of r8 (seed 1,
6.80 ns) runs from the code length through the end-of-replay compare into the
presum sums:

    clk-to-q  0.40  0.40 Source two_n_TRELLIS_FF_Q.Q
    ...
    setup     0.00  6.80 Source sum_i_low_TRELLIS_FF_Q_17.DI

Utilization of r8: 5,275 TRELLIS_COMB, 3,609 TRELLIS_FF, 18 DP16KD, 4
MULT18X18D. The block RAM and multiplier counts match the plan. The logic is
about two and a half times the plan's estimate of 2,000 LUTs per searcher. The
40 accumulators of the correlator with their operand select and the drain
select take about 1,600 of it, the four table lookups about 270, and the
remainder is the three carrier and code NCOs, the two code advance NCOs, the
presum sums, the tag, the serial multiplier, the cell pipeline and the control.
Synthesis of the whole bank (`make synth-acq`, same file as r8) gives 12,161
LUT4, 4,051 CCU2C, 14,419 flip-flops, 72 DP16KD and 16 MULT18X18D for the four
searchers with their queue, result select and registers.

## Grade 7

The same script with speed 7 instead of 8 (`flow/ooc/run_ooc.sh searcher
build/acq/ooc_g7b 120 7 "1 2 3" ...`) on the r8 file met 120 MHz on all three
seeds, at 128.7, 124.8 and 130.0 MHz. On the r7 file it had missed by a little
(118.0, 119.0 and 118.1 MHz), through the end-of-setup compare.

## Checks around the runs

A testbench in the build tree ran one searcher on synthetic signals and
compared every result field with a model written from the searcher section.
These cases matched bit for bit on every file from r1 to r8, and the first two
also on r0: a strong-mode search with N = 1,023 and three pairs, a weak-mode
search with N = 511 found in pair 0, found in pair 1 after the code advance,
and not found, a weak-mode search whose presums and cell sums saturate, and N
clamped to 10 with interleaved idle chips. A weak-mode search with N = 1,023,
three dwells and two pairs, which runs the snapshot schedule at its tightest,
matched on r7 and r8. The simulation assertion on the snapshot schedule fired
when the snapshot distance was cut to 30,000 samples, and the assertion on the
registered flags fired when the pair flag was computed from the wrong count. A
second bench ran nine jobs through the bank with random back pressure on the
results and checked the lowest-free-searcher rule, that an offered result is
held until taken, the counters and the registers. A clk_core reset in the
middle of a strong-mode job, with the sample stream running on, followed by the
same job, matched the model on r8. The project's C++ searcher model, given the
same samples and jobs, returned every result field of all six cases exactly as
the RTL did on r8. An Icarus run of the bank showed no unknown control output
after reset, in a reset during a job and after it.

## Not checked

nextpnr does not analyse hold on ECP5, so no hold figure is given. Paths from
the unit's ports (the sample leaf, the job and the result handshake) are not
timed out of context, so they are only timed in the full design. The
cross-check benches are not committed and are not the unit's official tests.
