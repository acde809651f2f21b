# Loop engine alone at 120 MHz, grade 8

Run: `make loop-ooc`, which calls `flow/ooc/run_ooc.sh loop_top
build/loop/ooc 120 8 "1 2 3"` on `rtl/common/gnss_pkg.sv` and `rtl/loop/*.sv`
(Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--85k --package CABGA554 --speed
8 --out-of-context --placer static --freq 120`). Every run used the working
tree of rtl/loop before its first commit. Runs 1 to 5 used seed 1 only. Runs 6
and 7 used seeds 1 to 3 (seeds 2 and 3 through `flow/ooc/run_ooc.sh` directly,
same arguments). Run 7 is on `loop_engine.sv` with SHA-256 prefix
1b3dea0d83e7 and `loop_code_pkg.sv` 4e9ae9de28ac.

Runs 8 to 19 are on the pipelined engine described below, all on three seeds,
on the working tree of rtl/loop after its commit 69ed2ce. Runs 8 to 11 went
through `make loop-ooc`, the later ones through `flow/ooc/run_ooc.sh` with the
same arguments and a separate output folder. Run 19 was repeated through
`make loop-ooc` (below).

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

## Pipelined engine

Run 7 still executed each instruction in one cycle, from the register file
through the adder, shifter or port multiplexer back into the register file,
and a core unit must reach 120 MHz alone. We gave the engine a read stage with
operand registers and an execute stage that writes the register file at its
end, and let `tools/loop_asm.py` reorder the program around the new latency.
The program fills 1,001 of its 1,024 words, so there was no room for NOPs. The
engine holds a dependent instruction for a cycle instead, and the assembler
moves independent instructions into those slots where a basic block allows it.

The first pipeline (run 8) held every instruction that read the result just
ahead of it and cost too many cycles (worst dump 1,655). Forwarding load and
shift results into the operand registers (run 9) and the reordering took the
worst dump to 1,462. Rewriting the bit synchronization check, which scanned
the histogram with a multiply by six and two branches per bin, into a
running shift of the zone word took it to 1,202. A jump, call or return turns
the fetch to its target in the read stage and saves a refill cycle.

The timing limits then moved from one place to the next, each fixed in turn:

* the block RAM clock-to-output of loads (4.26 ns) ahead of the forwarding
  multiplexer, fixed by addressing the RAMs from the execute stage and
  registering the data (run 10), then the raw data of each RAM (run 19),
* the 65-bit compare of branches ahead of the program counters, fixed by
  moving both compares of a branch into the read stage, so that the execute
  stage only picks the outcome, and making the taken branch the last
  multiplexer in front of `fetch_pc` (runs 11 to 13, 17, 18),
* the hold signal, whose enable reached every operand register, fixed by
  letting only the opcode take the bubble (run 16),
* the coefficient and flags RAM reads in front of the port multiplexer, fixed
  by reading them in the read stage (run 15),
* the busy counter of the register block, now counted from a registered busy
  flag (run 13).

The new histogram scan entered with run 14.

Run 12 decided the hold a cycle ahead from the fetched word, but that put the
program RAM clock-to-output in front of it and cost 8 MHz on seed 2. Run 16
went back to comparing the stage registers.

| Run | Change | Fmax, seeds 1, 2, 3 (MHz) | TRELLIS_COMB | Worst dump (cycles) |
|---|---|---|---|---|
| 7 | one-cycle engine, before | 95.18, 96.01, 97.68 | 4,134 | 1,282 |
| 8 | read and execute stages, hold on every dependence | 109.54, 109.10, 104.93 | 4,385 | 1,655 |
| 9 | load and shift results forwarded, reordering | 120.13, 114.84, 117.87 | 4,511 | 1,462 |
| 10 | RAM addresses from the execute stage | 121.49, 116.43, 119.56 | 4,595 | 1,462 |
| 11 | equality in the read stage, start window split | 119.98, 116.78, 116.05 | 4,492 | 1,462 |
| 12 | hold decided ahead, jumps turned early | 113.57, 107.84, 116.17 | 4,546 | 1,423 |
| 13 | taken branch last, busy counter registered | 111.74, 112.55, 115.23 | 4,496 | 1,423 |
| 14 | histogram scan, no result register, file written by execute | 119.59, 122.23, 114.92 | 4,354 | 1,202 |
| 15 | coefficient and flags read in the read stage | 117.62, 117.51, 112.41 | 4,369 | 1,202 |
| 16 | hold from stage registers, bubble in the opcode only | 131.46, 120.25, 119.93 | 4,337 | 1,202 |
| 17 | equality registered alone | 126.53, 129.74, 119.29 | 4,416 | 1,202 |
| 18 | order compare in the read stage too | 130.26, 124.70, 115.57 | 4,484 | 1,202 |
| 19 | raw load data registered per RAM | 123.81, 128.29, 127.40 | 4,496 | 1,202 |

    Info: Max frequency for clock 'clk_core': 123.81 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_core': 128.29 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_core': 127.40 MHz (PASS at 120.00 MHz)

The worst path of seed 1 (8.08 ns) now runs from an operand register through
the 64-bit adder and the result multiplexers into the register file:

    clk-to-q  0.40  0.40 Source engine.opa_TRELLIS_FF_Q.Q
    ...
    setup     0.00  8.08 Source engine.registers.1.10$DPRAM_COMB3.WD

`make loop-ooc` on the final tree gave the same three figures and resource
counts. Run 19 meets 120 MHz on all three seeds, with 4,496 TRELLIS_COMB, 2,187
TRELLIS_FF, 113 TRELLIS_RAMW, 8 DP16KD and 4 MULT18X18D. Its RTL is
`loop_engine.sv` with SHA-256 prefix 04054180b8b4 and `loop_code_pkg.sv`
3fb8c7b89f9b.

The worst dump is the one that declares bit synchronization. The cycle
figures come from the replay testbench (below), and the loop engine section of
the specification lists them by kind of dump.

| Busy cycles (`loop_busy`) | Run 7 | Run 19 |
|---|---|---|
| worst dump, six-channel replay | 1,282 | 1,202 |
| mean dump, six-channel replay | 733.6 | 820.8 |
| longest burst, 48 dumps on one sample | 58,562 (73%) | 55,798 (70%) |
| mean burst, 48 dumps on one sample | 35,672 (45%) | 40,010 (50%) |

The percentages are of the 80,000 cycles of a millisecond, against the
specification's limit of 85%.

## Equivalence

Before the change we built a Verilator replay testbench around `loop_top`
(kept in the build folder, not in the repository). It reads a stimulus of
register writes, search results, dump records and a switch stamp, each at a
given sample count, and logs every lane command, search job and channel status
word with its channel. A script compares the logs channel by channel, in
order, so the cycle at which an output leaves does not matter. The stimulus
comes from the recorded closed-loop run of one GPS L1 channel (2,200 dumps,
search, start, pull-in, bit synchronization, track, a +1 ppm switch to the
TCXO and the start of a linked GPS L2 channel), replayed for six channels:
the recorded one, one on the same samples, one with its sums negated, one with
Q negated, one with added noise and one 20,011 samples later. A second
stimulus puts the dumps of all 48 channels on the same samples.

| Stimulus | Dumps | Output lines | Before vs after |
|---|---|---|---|
| six channels and the L2 hand-over | 13,200 | 52,911 | equal on every channel |
| 48 channels on one sample | 105,600 | 423,168 | equal on every channel |
| six channels, wrong program | 13,200 | 52,911 | differs on all six channels |

The wrong program reads the multiplier product before the multiply in the
FLL filter, assembled and replayed on the RTL of run 19. The comparison fails at the sixteenth output of each channel,
the first carrier word after the start:

    channel  0: differs at line 16 of 8816/8816
      reference: LC 0 1073850625
      candidate: LC 0 1073850624

The RTL of every run from 8 to 19 except 15 and 17 was replayed with the
six-channel stimulus and matched. The replay of run 15 was stopped unfinished when run 16
replaced it, and that of run 17 when run 18 replaced it. The 48-channel
stimulus was replayed on runs 7, 16 and 19.

## Settling defaults, track rule and table contents

Runs 20 and 21 are on the working tree after commit 117b796. Run 20 has two
changes. The reset defaults of coefficient set 2 became K1 3,666,761 and K2
244,640 (the second-order settling loop of the loop engine section), and the
pull-in branch of `loop_program.s` now tests bit synchronization, carrier lock
and code lock before it moves a channel to track. The assembler reported the
same 1,001 words, 230 holds in program order and 163 after scheduling. Two
program words changed, the mask and the compare value of that test (0x30 to
0x38). `make loop-ooc` gave the figures of run 19 on all three seeds.

To check that the new defaults reach the netlist, we simulated the routed
design's netlist (`write_verilog` of `loop_top.json`, Icarus with the Yosys
ECP5 cell models and the multipliers left undriven) and read the coefficients
back over the register bus. Every coefficient word read 429. Yosys had given
the coefficient RAM the default branch of the `default_coefficient` case
function for all 24 words, and the channel table block RAM had no arctangent
entries at all (no bit set in its INITVAL). Verilator and Icarus run the same
initial loops correctly from the RTL, so no testbench had seen it. In the
image, every loop would have started with coefficients of 429 and a zero
arctangent table. Run 21 takes both tables from constant vectors
(`DEFAULT_COEFFICIENTS` in `loop_registers.sv`, `ATAN_TABLE` written by
`tools/gen_loop_atan.py`), the form the lane and searcher tables already use.

| Netlist check | Run 20 | Run 21 |
|---|---|---|
| 0x6110 (set 2 K1), 0x6111 (K2) | 429, 429 | 3,666,761, 244,640 |
| 0x6113 (set 2 F1), 0x6100 (set 0 K1) | 429, 429 | 1,466,707, 1,513,668 |
| arctangent words 768 to 1023 of the channel table | all zero | equal to the section's table |
| same readback expecting the old set 2 | | fails on K1 and K2 |

The arctangent row was read from the INITVAL of the block RAM in the routed
netlist (1,699 bits set, as in the table). Run 21 in `make loop-ooc`:

    Info: Max frequency for clock 'clk_core': 122.07 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_core': 125.28 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_core': 130.41 MHz (PASS at 120.00 MHz)

| Run | Fmax, seeds 1, 2, 3 (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|
| 19 | 123.81, 128.29, 127.40 | 4,496 | 2,187 | 113 | 8 |
| 20 | 123.81, 128.29, 127.40 | 4,496 | 2,187 | 113 | 8 |
| 21 | 122.07, 125.28, 130.41 | 4,506 | 2,187 | 113 | 8 |

The worst path of seed 1 in run 21 runs from the lane command address register
into the shift amount of the engine. Run 21 is on `loop_engine.sv`
04054180b8b4, `loop_code_pkg.sv` 60ebadca38e2, `loop_registers.sv`
d233be993f15 (4cb472518f6c after a later change to one comment), `loop_table.sv` 3bb230f2a84c and `loop_atan_pkg.sv` b172a3fb974f.

`make lint-loop` (with the table check) and `make tb-loop` passed on run 21,
and the wrong run of `tb-loop` failed with 28 errors. The bench compares 1,296
dumps and 4,613 lane commands with the model, and its longest burst of 48 dumps
took 52,094 cycles. Its 38 ms of image time reach no lock decision, and at its
switch stamp every channel is still in pull-in, where set 0 applies, so it
exercises neither loop change. Both were checked with the closed-loop
testbench that recorded the stimulus of the equivalence runs above (one GPS L1
channel, 3,000 epochs, a +1 ppm switch at epoch 2,400, kept in the build
folder). Its log was compared with the section's arithmetic in a Python
reference, updated in the same way:

| Reference | Dumps | Errors | First difference |
|---|---|---|---|
| new set 2 and new track rule | 3,000 | 0 | none |
| old set 2, new track rule | 3,000 | 910 | first carrier word made with set 2 after the switch |
| new set 2, old track rule | 3,000 | 3,616 | status of the first decision with code lock, pull-in against track |

Counting dumps from zero, the channel now enters track on dump 1,579, the
first decision with carrier lock. Under the old rule the reference moves it on
the decision of dump 1,319, 260 ms earlier. These three rows were run on the
RTL of run 20. The RTL of run 21 gave a log identical to that of run 20 and
matched the new reference on all 3,000 dumps.

## Open

Grade 7 was not run. The area grew by 362 TRELLIS_COMB (9%) over run 7, for
the forwarding multiplexers, the immediate and subtrahend selection in the
read stage and the second compare there, so the aim of no growth is missed.
The engine stays about 1,500 LUTs above the specification's 3,000. The
replay covers GPS L1 channels only, so the GLONASS meander, the loss of lock, a rejected
start and the register readback were not replayed. The histogram scan now
relies on a bit period of at most 20 epochs, which the loop engine section
states. The worst-case busy time is measured, not proved. The netlist of run
21 was checked only by reading back four coefficient words and by decoding the
arctangent words of the block RAM. No gate-level run of the engine's arithmetic
was made, and the replays of runs 8 to 19 ran on the RTL, so they could not see
the table contents that Yosys had lost.

## Area pass

Run 22 is on the working tree after commit 2f81ef4. The engine packed to
4,506 TRELLIS_COMB in run 21, about a quarter more than its share of the
device. We cut it without touching the program, the instruction timing or any
output, so every cycle count is that of run 21. Counts below are nextpnr
`--pack-only` on the Yosys netlist of `loop_top`, taken after each step.

| Step | Change | TRELLIS_COMB |
|---|---|---|
| run 21 | before | 4,506 |
| a | register block, input buffer ready, non-restoring divider | 4,276 |
| b | and, or, add in one carry chain | 4,106 |
| c | load words kept only in their own cycle and ORed | 4,022 |
| d | multiplier sum as two adders | 3,981 |
| e | subtract chosen inside the carry chain | 3,919 |
| f | coefficient RAM without a top byte in its lower half | 3,903 |
| g | flags RAM cut to the 48 channels | 3,842 |

The register block held its coefficients in one distributed RAM and four bin
steps in flip-flops, each read through a 4:1 multiplexer for the engine and
another for the host, and read data came out of a priority chain. The bin
steps now share the coefficient RAM. Each reads as 53,687 until the host
writes it after a reset, which keeps the reset behaviour of a register. Read
data is an AND-OR of one-hot selects, and the longest busy run follows the
count once the count has passed it, so only an equality test is needed
instead of a 20-bit compare. The input buffer derives `dump_ready` from the
count of whole records (at most 47 held between records) instead of an 11-bit
word count.

The divider keeps a negative partial remainder and adds the divisor in the
next step, which gives the same quotient bits as restoring division, and its
dividend bits leave the quotient register as the quotient bits enter. The add
or subtract choice sits in the LUTs of its CCU2C chain, which Yosys never does
by itself, so the chain is instantiated under `SYNTHESIS`. The adder does the
same for add, subtract, and, or: with the operation on the B and D inputs and
the second operand on C, the entries with C = D = 0 equal A in every mode,
and in the logic modes every carry stays at the carry-in, so the sum bit is
the LUT output or its inverse. This removed the logic unit from the result
multiplexer and the inversion of a subtrahend from the operand and forwarding
paths. The multiplier adds its cross terms first, then places the high and
low products side by side, since they do not overlap, and needs one more
adder instead of a 66-bit sum of four.

The engine never reads or writes a flags word above channel 47, so the flags
RAM lost a quarter of its cells.

| Resource | Run 21 | Run 22 |
|---|---|---|
| TRELLIS_COMB | 4,506 | 3,842 |
| LUT4 | 3,220 | 2,578 |
| CCU2C | 259 | 250 |
| TRELLIS_DPR16X4 (RAMW) | 113 | 113 |
| TRELLIS_FF | 2,187 | 2,024 |
| DP16KD | 8 | 8 |
| MULT18X18D | 4 | 4 |

The RAMW count is unchanged because the 24 coefficient cells became 28
parameter cells and the flags lost 7.

### Equivalence

A lockstep testbench in the build tree runs the committed `rtl/loop` (its
modules renamed) and the new one side by side on the replay stimuli of runs 8
to 19 and compares every output port on every cycle. It adds random core
register traffic (reads anywhere in 0x5000-0x5FFF and 0x6100-0x61FF, writes
to the busy clear, the spare coefficient set, bin steps, unlisted addresses
and unused channel table words) and random `job_ready` stalls.

| Stimulus | Cycles | Lane commands | Status words | Bus accesses | Mismatches |
|---|---|---|---|---|---|
| six channels and the L2 hand-over | 176,691,794 | 39,705 | 13,200 | 4,415,285 | 0 |
| 48 channels on one sample | 176,651,772 | 317,520 | 105,600 | 7,063,887 | 0 |
| six channels, clk_core reset at count 30,000,000 | 176,691,794 | 13,518 | 4,476 | 4,413,489 | 0 |

With the host's bin step default changed by one it reported a mismatch at
cycle 1,619. Three random unit benches compared the new blocks with the
committed ones: the register block (3,000,000 cycles of random bus, busy,
reset and engine selects, and 4,000,000 cycles with busy runs of 1,200,000
cycles that saturate the busy count, 0 errors, 101 and 69 errors with two
planted faults), the divider (200,000 divisions with the remainder at most the
divisor, both on the behavioural branch and on the CCU2C branch with Yosys's
cell models, 0 errors, 18,651 of 20,000 wrong with one INIT bit flipped) and
the multiplier (1,000,000 products, 0 errors). The adder's CCU2C branch
matched plain arithmetic on 1,000,000 random operand pairs in all four modes
and failed with one INIT bit flipped. The lockstep runs above used the
behavioural branches. On the synthesis branch with the cell models the
six-channel stimulus was compared for its first 20,000,000 samples only (2,976
status words, 9,018 lane commands, 0 mismatches).

`make tb-loop` passed (1,296 dumps, 1,296 status words, 4,613 lane commands
against the model, longest burst 52,094 cycles as in run 21) and its wrong
run failed with 28 errors. `make tb-top-short` passed and its wrong run
failed. `make lint-loop` is clean, now also with Verilator on the synthesis
branch.

We read the registers back from a simulation of the netlist of `make
synth-loop` (Icarus with Yosys's ECP5 cell models, multipliers tied to zero):
all 24 coefficients, the four bin steps, HANDOVER_RATIO and PULLIN_LIMIT read
their defaults, a written bin step and coefficient read back, and after a
clk_core reset the bin step read 53,687 again while the coefficient kept its
value (36 checks, 0 errors, and 1 error with set 2 K2 expected one higher).
The channel status read returns X in this simulation for the committed
netlist as well, so it was left out.

### Timing

`make loop-ooc` with the build folder and seeds overridden (seeds 1 and 2,
then 3):

    Info: Max frequency for clock 'clk_core': 138.24 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_core': 132.17 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk_core': 124.47 MHz (PASS at 120.00 MHz)

| Run | Fmax, seeds 1, 2, 3 (MHz) | TRELLIS_COMB |
|---|---|---|
| 21 | 122.07, 125.28, 130.41 | 4,506 |
| 22 | 138.24, 132.17, 124.47 | 3,842 |

The worst path of seed 2 runs from a decoded opcode register through the
coarse shifter into an operand register.

### Cycle table

The cycle table of the loop engine section still showed the replay of run
19, from before the track rule of run 20. We replayed run 22, which is cycle
for cycle the same as run 21, and took the table from it: worst dump 1,202,
mean 822.2, decisions 1,062 to 1,091, switch dumps 573 to 582, longest burst
of 48 dumps 55,798 cycles and mean burst 40,078.

### Flags in block RAM, not kept

We also moved the flags into one DP16KD, the engine on one port and the
host's status reads on the other. It packed to 3,714 TRELLIS_COMB with 9
DP16KD and matched the committed RTL in the lockstep runs of both stimuli,
but reached only 118.18 and 107.42 MHz on seeds 1 and 2. The block RAM output
now enters the input port multiplexer in the execute stage:

    clk-to-q  4.10  4.10 Source engine.flags.0.0.DOA3
    ...
    setup     0.00  9.31 Source engine.registers.1.16$DPRAM_COMB3.WD

Putting that word on the last multiplexer level in front of the register
file would cost about as many cells as the RAM saves, and the coefficients
would meet the same path, so the engine keeps its distributed RAM.

### Without forwarding, not kept

Run 23 is run 22 with the forwarding of load and shift results removed, so a
dependent instruction is held for a cycle instead. It packs to 3,681
TRELLIS_COMB and reaches 130.36, 132.89 and 121.91 MHz on seeds 1 to 3. Its
outputs equal those of run 22 channel by channel on both replay stimuli, and
`make tb-loop` passes with it (built from its own files), but the cycle
counts grow:

| Busy cycles | Run 22 | Run 23 |
|---|---|---|
| worst dump, six-channel replay | 1,202 | 1,295 |
| mean dump, six-channel replay | 822.2 | 897.7 |
| longest burst, 48 dumps on one sample | 55,798 (70%) | 60,222 (75%) |
| mean burst, 48 dumps on one sample | 40,078 | 43,702 |
| longest burst in `make tb-loop` | 52,094 | 57,583 |

Both stay inside the limits of the specification, but the loop engine
section's cycle table would change, so run 22 stays in place.

### Not met

The aim was 3,400 TRELLIS_COMB and run 22 has 3,842. What is left is mostly
distributed RAM and wide multiplexers that the instruction set needs: the
register file with its bank multiplexers (taking it from 32 to 16 words saves
369 cells, measured), the 66-bit shifter (about 690 cells with its input
multiplexer), the input port multiplexer and the forwarding paths (161
cells, run 23).

On grade 7 (`flow/ooc/run_ooc.sh` with speed 7, seeds 1 and 2 only) run 22
reaches 115.77 and 114.00 MHz against 110.82 and 109.21 MHz for run 21, so
both meet the 90 MHz constraint of clk_core but not the 120 MHz aim of a unit
alone.
