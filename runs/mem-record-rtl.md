# Recording path RTL: lint, synthesis, timing alone, first simulation

Run on commit 290d0d4 with rtl/record/ as in the working tree at 16:30.

## Lint and synthesis

`make lint-record` runs Verilator 5.046 `--lint-only -Wall`, Icarus 13 (`-g2012`) and Yosys `read_slang` on
`record_top` at full size. All three pass. Icarus prints its usual "constant selects in always_*" notes and
nothing else.

`make synth-record` (flow/synth.tcl, `synth_ecp5 -nowidelut`), full size (65,536-byte frames, 1,024 slots):

| Cell | Count | Plan |
|---|---|---|
| LUT4 | 4,437 | |
| CCU2C | 557 | |
| LUT4 equivalents (LUT4 + 2 × CCU2C) | 5,551 | 4,000 |
| TRELLIS_FF | 3,420 | |
| DP16KD | 13 | 24 |

The LUT figure is 39% over the plan's estimate. Synthesizing the parts alone gives about 1,170 LUT4
equivalents per frame builder (two), 970 for the ring manager, 240 per reader (three) and 260 for the SDRAM
controller. The builders carry the 32-bit CRC step, the header multiplexer and the ping-pong bookkeeping. The
estimate is left as it was, as the plan asks.

## Timing alone

record_top has an inout (`sdram_dq`) that nextpnr refuses out of context, so we wrapped it in a scratch module
(build/mem/record_timing_wrap.sv, not committed) that drives the bus from a port, synthesized with
`synth_ecp5 -nowidelut` and ran `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--placer static --freq 110` on three seeds.

Hold is not reported out of context. The first run failed badly:

```
ERROR: Max frequency for clock  'clk_mem': 75.84 MHz (FAIL at 110.00 MHz)
Info:   clk-to-q  4.26  4.26 Source u.sample_fifo.mem.0.1.DOB3
```

The path went from the unregistered block RAM output of the sample crossing through the 48-bit tag compare,
the frame builder's ready, and the FIFO read enable. We put two-entry register slices after both crossings,
moved the tag compare in front of the slice so the builder sees one bit, registered the live port, queued a
full block one cycle after its last word, replaced the compare of pending block sections with one busy flag
per section, narrowed the item counters to 16 bits, registered the ring manager's "device usable", the
readers' requests and the "last attempt" decision, and compare the slot of a completion when it is captured.
The arbiter's rotating priority was first written with a modulo, which synthesized to carry chains, and is
now a case.

| Version | clk_mem seed 1 | seed 2 | seed 3 | clk_core (worst) |
|---|---|---|---|---|
| first | 75.8 MHz | | | 217 MHz |
| register slices, tag bit | 100.1 MHz | | | 206 MHz |
| arbiter case, section flags, 16-bit counters | 97.1 | 103.7 | 101.2 | 144 MHz |
| in_head compare, registered usable and request | 102.9 | 103.7 | 102.0 | 156 MHz |
| after the stop and reset fixes below | 96.0 | 99.4 | 95.0 | 172 MHz |
| last attempt and slot match registered (final) | 105.2 | 114.4 | 105.4 | 172 MHz |

```
ERROR: Max frequency for clock  'clk_mem': 105.21 MHz (FAIL at 110.00 MHz)
Info: Max frequency for clock  'clk_mem': 114.35 MHz (PASS at 110.00 MHz)
ERROR: Max frequency for clock  'clk_mem': 105.41 MHz (FAIL at 110.00 MHz)
Info: 	        TRELLIS_COMB:    5869/  83640     7%
```

The unit meets clk_mem's 100 MHz on all three seeds with 5% to spare. The 110 MHz asked of the run was
meant to leave room for the whole design and is met on one seed only. The placement swings the figure by
about 5 MHz between seeds, and most of each path is routing.

## First simulation

A scratch self-checking bench (build/mem/tb/rec_smoke_tb.sv, not committed) drives record_top with
samples whose words are a function of their tags, random records, an SDRAM model on the inverted clock and
two eMMC stubs that can fail a write after all its words, abort it at word 300, stall or refuse it. After
stop it reads every frame back from the stubs by the reassembly rules of the interface section and checks
magic, CRC, sequence numbers and every sample against its tag. CI size is 4,096-byte frames and 8 slots.

| Scenario | Frames read | Registers | Errors |
|---|---|---|---|
| plain, 0.6 ms | 17 | | 0 |
| refresh every 41 cycles | 17 | | 0 |
| one failed write on device 0, two on device 1 | 17 | attempts 2 and 3 in bytes 32-35 | 0 |
| device 0 fails every write | 17 | FRAMES_MOVED 1, frame 0 on device 1 with flag bit 6 | 0 |
| both devices stalled 150 µs per frame | 44 | SAMPLE_DROPS 12, gap counts match the tags | 0 |
| device 0 then device 1 fail every write | 7 | FRAMES_HELD 8, SAMPLE_DROPS 4, RECORD_DROPS 1 | 0 |
| clk_mem reset mid-traffic | 19 | frames after it have flag bit 3, sequence continues | 0 |
| clk_core reset mid-traffic | 17 | frame closed early (1,917 samples), next has bits 0 and 2 | 0 |
| two aborted writes on device 0, one on device 1 | 17 | attempts 3 and 2 | 0 |
| full size, 65,536-byte frames, 16 slots, 5 ms | 10 | | 0 |

The bench was shown to fail on three planted faults: a wrong CRC correction constant (1 bad CRC), the two
samples of a word swapped (11,998 sample errors) and the output slice not cleared on an aborted write (bad
magic on every frame of device 0).

## The recording bench in tb/unit

`make tb-mem-record` runs the project's recording bench (tb/unit/mem_record_tb.sv with the SDRAM and eMMC
models and the real eMMC controllers) on the rec_* and mem_* scenarios. At 15:58 two of fifteen failed and
it reported an empty sample frame written at a stop:

```
mem_mem_reset      FAIL   2 SDRAM timing errors, last: tRAS max bank 3
mem_write_retry    FAIL   most write attempts in a header 0, 3 expected
```

A builder that was still empty when the recording stopped wrote a frame with no payload and the last
frame's tag. It now leaves such a frame unwritten. After a clk_mem reset alone the SDRAM controller waited
out the 200 µs power-up pause with a row still open, so it now precharges at once when the power-on reset
says the SDRAM was already up. After both fixes, at 16:28, all fifteen pass. The write_retry failure did not
come back, and we did not find its cause in our unit.

## Not run

The scratch bench is not committed, and its SDRAM model has no timing checks. Neither bench exercised
offload or the register refusals, and the top-level testbench has not run the recording path yet. The
timing figures are for the unit alone, not the placed design, and none is at grade 7.

## Area pass and clk_mem margin

Run on commit 2f81ef4 with rtl/record/ as in the working tree at 21:40. Area is
nextpnr's packed TRELLIS_COMB of record_top alone (`synth_ecp5 -nowidelut`
through flow/synth.tcl, then `nextpnr-ecp5 --out-of-context --pack-only`).
Timing is `make record-ooc REC_FREQ=133 REC_SEEDS=...`, the new target that
places record_top through flow/ooc/run_ooc.sh inside flow/ooc/record_ooc.sv,
which only turns the SDRAM data bus into an input and a monitor output.

| Figure | Before | After |
|---|---|---|
| LUT4 | 4,402 | 2,973 |
| CCU2C | 570 | 490 |
| TRELLIS_DPR16X4 | 0 | 0 |
| TRELLIS_FF | 3,386 | 2,586 |
| DP16KD | 13 | 12 |
| packed TRELLIS_COMB | 5,840 | 4,215 |
| clk_mem at 133 MHz, seeds 1 / 2 / 3 | 105.2 / 114.4 / not run | 137.8 / 141.8 / 137.9 MHz |
| clk_core, worst seed | 172.5 MHz | 174.5 MHz |

```
Info: 	        TRELLIS_COMB:    4215/  83640     5%
Info: Max frequency for clock  'clk_mem': 137.78 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock  'clk_mem': 141.84 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock  'clk_mem': 137.89 MHz (PASS at 133.00 MHz)
```

Where the cells went, and what we changed:

* The frame builders computed the header CRC a word per cycle through a second
  8:1 header multiplexer. They now run it a byte per cycle over 33 cycles from
  the multiplexer that already feeds the header burst. The record builder
  writes each record straight from the input, a word per cycle, instead of
  holding all 128 bits, and one item counter serves filling and dropping.
* The 48-bit tag compare behind the sample crossing was the worst path (block
  RAM output, six LUT levels) and cost about 130 cells. Tags enter the crossing
  one after the other, so the clk_core side now marks the next sample written
  after a refused one, and the builder takes the mark as the gap.
* The two-entry slices after the crossings and in front of the eMMC ports were
  replaced by one-entry slices that pass a word every second cycle, which is
  still more than the sample stream needs (recording section, clock crossings).
  The live port reads the record slice directly.
* The device pointers had a three-way load multiplexer and a copy of every LBA
  in flight. A pointer in flight is always one frame past its write, so a
  resume now steps it back by one frame through the same adder.
* Offload runs only while nothing is recorded, so the reader of device 0 now
  streams ring slots too. The third reader, its block RAM and the third SDRAM
  read client are gone. The two-client arbiter grants in the same order as
  before.
* The event counters lost their asynchronous reset and are cleared through the
  flip-flops' own reset input while mem_live is low and at a start.
* The start decision ran from the ring state through `recording` into the
  clear of about 250 flip-flops. The ring and builder state now reach it
  through one register, `busy`, which also drives `recording` and STATUS, so
  every refusal agrees with what the host reads.
* With those paths gone, seeds 1 and 2 stopped at 132.2 and 132.8 MHz on a
  path from the builders' burst requests through the arbiter's read grant into
  a reader's count of words in flight. The reader now adds a granted burst a
  cycle later and makes no request and does not stop while that grant is on
  its way, which the arbiter's burst length makes invisible outside. The worst
  path is now the write data from a builder's buffer to the SDRAM data
  register (7.3 ns).

One attempt made things worse and was undone: picking the CRC byte with a
computed shift grew the unit by 69 cells.

While registering the drained signal we found that `recording` fell for one
cycle when a builder closed its last frame while the ring was otherwise idle,
because the builder is already idle in that cycle and the ready queue still
empty. A start or an offload in that cycle would have been taken. Drained now
also requires that no frame is being closed.

`flow/synth.tcl` changed while this pass ran: adders and compares of up to 8
bits now go to LUTs. The table above uses the script of commit 2f81ef4 for
both columns. With the present script the same two versions give 5,746 and
4,114 packed cells (LUT4 4,438 and 3,010, CCU2C 527 and 445). The timing runs
synthesize through `flow/ooc/run_ooc.sh` and are not affected.

Visible changes: `recording` falls one cycle later than before, a record is
taken from the crossing with its fourth word instead of its first, a frame is
queued 25 cycles later after its close, and SDRAM_CYCLES counts from the second
cycle after a clk_mem reset. No frame content, flag or register outcome
changed.

Grade 7, `make record-ooc REC_SPEED=7 REC_SEEDS=1` at the default 100 MHz:
clk_mem 123.0 MHz, clk_core 158.6 MHz.

## Tests

The benches ran on a copy of the working tree with its own build folder
(`make lint-record lint-emmc tb-mem tb-mem-short tb-mem-fail tb-mem-full`).

| Target | Result |
|---|---|
| lint-record, lint-emmc | clean |
| tb-mem-short | pass |
| tb-mem | sdram, emmc and host pass, record 15 of 16 pass, mem_full_rate fails |
| tb-mem-fail | 21 of 21 plants caught, each by its own check |
| tb-mem-full | as before: 40 MB/s short (1,645.2 µs a frame), 40.5 MB/s short (known miss), 40.7 MB/s holds |

mem_full_rate fails on "off_last after word 127" for every offloaded block.
The bench records the word count for `off_last` in one `posedge clk_mem` block
and appends the word in another, and the order of the two is not defined.
A debug print in a scratch copy of the bench showed `off_last` high with word
127 of each block, which is right, and with the two blocks merged into one the
scenario passes on the same RTL. The bench is not ours to change, so the fix
is left to its owner. The planted faults of mem_full_rate still fail with their
own messages (read-back errors, offload words that differ).

## Not run

Hold was not checked. No scenario makes the sample crossing refuse a sample
outside a reset, so the gap mark on a refused sample is not exercised by the
benches, as the tag compare before it was not.
