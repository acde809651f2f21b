# Lane out of context, grade 8, 120 MHz

One lane with its share of the sample tree (`flow/ooc/lane_ooc.sv`: root, branch and
leaf registers on the samples, two registers on commands and read requests, registered
chain and marks) was placed and routed alone, three seeds side by side:

    make lane-ooc        # flow/ooc/run_ooc.sh lane_ooc build/corr/lane_ooc 120 8 "1 2 3" ...

which runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120 --seed N`. The RTL was the working tree of
rtl/corr on top of commit 5ad3891, not yet committed. clk_core is constrained at 90 MHz in
the image, so 120 MHz is the target for a unit alone.

## Runs

| Run | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | DPR16X4 | COMB | FF | RAMW |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | first full lane | 108.33 | 114.18 | 110.17 | 1,762 | 199 | 148 | 3,138 | 1,345 | 148 |
| 2 | commit check off the epoch-end path | 122.67 | 130.91 | 124.77 | 1,816 | 207 | 148 | 3,216 | 1,352 | 148 |
| 3 | two-entry settings in flip-flops | 134.23 | 128.25 | 131.35 | 2,256 | 207 | 28 | 2,936 | 2,296 | 28 |
| 4 | 28-bit segment sums, no forced flush | 129.07 | 127.62 | 125.36 | 2,414 | 229 | 28 | 3,138 | 2,426 | 28 |
| 5 | history ring, settings in distributed RAM | 132.61 | 133.10 | 131.11 | 1,884 | 218 | 120 | 3,162 | 1,693 | 120 |
| 6 | history ring, settings in flip-flops | 132.47 | 122.37 | 132.24 | 2,131 | 218 | 42 | 2,941 | 2,305 | 42 |
| 7 | one replica per cycle, no negators, header phases from the other copy | 125.02 | 120.21 | 123.62 | 1,899 | 190 | 42 | 2,645 | 2,321 | 42 |
| 8 | registered RAM read addresses (tried, taken back) | 128.25 | 127.71 | not run | 2,070 | 193 | 42 | 2,826 | 2,331 | 42 |
| 9 | restart fixes, late and overrun counts summed | 121.08 | 122.62 | 116.13 | 1,900 | 190 | 42 | 2,646 | 2,318 | 42 |
| 10 | engine address registered | 123.67 | 122.64 | 119.86 | 1,998 | 193 | 42 | n/a | 2,323 | 42 |
| 11 | bank copy address registered as well | 124.83 | 131.65 | 127.50 | 1,961 | 193 | 42 | 2,717 | 2,328 | 42 |
| 12 | 18-bit segment sums, command register loads on its own lane | 128.40 | 128.30 | not run | 1,877 | 183 | 42 | 2,613 | 2,228 | 42 |

Fmax in MHz. LUT4, CCU2C, DPR16X4 and FF are from synthesis, COMB and RAMW from nextpnr.
The counts include the wrapper's registers (about 220 flip-flops). Run 7 is the state of
the RTL of the bank run. Run 12 is the RTL as it stands and the one corr_bank.rst quotes.
From run 7 on, seeds ran one or two at a time because the bank run held two cores.

## Cause and fix

Run 1 missed on every seed. The worst path ran from the chips-left counter through the
zero test, the epoch-end decode and the next-epoch adder into the commit check, which
compared a commit's target with the epoch the context would be in after the slot:

    0.40 clk-to-q  chips_left_b_TRELLIS_FF_Q_15
    0.18 logic     ... close_now_LUT4_Z
    0.35 logic     epoch_a_..._CCU2C ...
    total 9.23 ns, logic 2.09, routing 6.75 (seed 1)

Run 2 takes the zero test and the reload tests from the other copy of the two-slow pair a
cycle early, keeps the epoch number per context in a plain register, and checks a commit's
target a cycle after it arrives. All three seeds met. The worst path moved to the
accumulator engine (address, distributed RAM read, add, write).

Runs 3 to 6 are about area, because a lane of run 2 needed about 3,200 COMB cells and 148
write slices, and 24 of them would not fit beside the other units. Two-entry settings in
distributed RAM cost a write slice each, so run 3 keeps them in flip-flops (fewer cells,
more flip-flops). Run 4 fixes a functional fault found by the model cross-check: a forced
flush every 16 samples followed by a code step one sample later lost a segment, so segment
sums are now as wide as the sums and flush only at code steps. Run 5 puts the code history
into a ring of distributed RAM with one read port per replica, which removed about 300 LUT4
of tap multiplexers, and also tried the settings in distributed RAM again. That saved 612
flip-flops but cost 220 COMB cells and 78 write slices, so run 6 keeps the ring and returns
the settings to flip-flops.

Run 7 halves the accumulator engine to one replica per cycle (two 28-bit adders instead
of four), adds a negative replica as the inverted segment sum with a carry in, and takes
the header phases from the other pair copy, where the start values are already loaded.
That removed about 230 LUT4 and 28 CCU2C. Its worst path, seed 2 (120.21 MHz), is the
bank copy's read of the sums:

    0.40 clk-to-q  (engine_busy)
    0.18 logic     drain_addr_LUT4_Z
    0.18 logic     read_addr_LUT4_Z
    0.18 logic     sum_q.0.2$DPRAM_COMB1
    0.35 logic     drain_pick_..._CCU2C ...   (fresh select and 28-bit add)
    total 8.32 ns, logic 2.00, routing 5.93

Run 8 made both RAM read addresses registers. It gained 3 to 7 MHz but cost 74 LUT4 in
the lane alone (171 in the wrapper run), and since area comes first and run 7 met the
target on all seeds, it was taken back.

Run 9 carries two functional fixes found by restarting 16 running contexts 2 to 17
samples after an epoch end: a header captured in the last cycle of the previous header
job was lost, and an engine run on a dropped segment cleared the hold of the new run's
first segment. The late and overrun counters now add the lanes that report in one cycle.
Seed 3 then missed at 116.13 MHz on the engine's read-modify-write, whose address went
through the hold bank selection and the read address multiplexer. Run 10 registered the
engine address, and seed 3 still missed by 0.14 MHz on the same path started from the bank
copy's address. Run 11 registered that address too, as in run 8, and met on all seeds:

    0.40 clk-to-q  drain_addr_TRELLIS_FF_Q_3
    0.18 logic     read_addr_LUT4_Z_2
    0.18 logic     sum_q.0.7$DPRAM_COMB2
    0.35 logic     drain_pick_..._CCU2C ...   (fresh select and 28-bit add)
    total 8.01 ns, logic 1.98, routing 5.63 (seed 1, 124.83 MHz)

This worst path runs from the bank copy's read address to the engine's write, which never
happen in the same cycle (the copy reads only while the engine is idle). It is timed as it
stands and no path is excluded.

Run 12 narrows the segment sums, their holds and the engine operands from 28 to 18 bits,
which needs a code frequency word of at least 2^26 (corr_bank.rst derives the width). It
also makes the lane's command register load only on a command for its own lane, which
matters only in the bank (see the bank record). The lane lost 104 COMB cells and 100
flip-flops, and both seeds met at 128.4 MHz. It was run with `flow/ooc/run_ooc.sh lane_ooc
build/corr/lane_ooc_B 120 8 "1 2" ...` on the working tree, seed 3 was not run.

## Open

The lane of run 12 with the wrapper synthesizes to 1,877 LUT4, 183 CCU2C and 42 DPR16X4,
about 2,410 LUT4 equivalents with 4 per DPR16X4, and 2,228 flip-flops. That is far above the plan's 850 LUTs per lane, so the
bank alone needs most of the device. Hold timing was not looked at separately here (nextpnr
reports setup only for this run). No grade 7 run was made.
