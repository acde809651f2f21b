# adamello-gnss recorder image

FPGA image of a four-band GNSS raw-IF recorder with a 48-channel signal-quality
monitor, for the LFE5U-85F (grade 8, CABGA554). Two dual 8-bit ADCs sample GPS
L1, GLONASS L1, GPS L2 and GLONASS L2 at 40 Msps. The image records all four
bands as 4-bit samples through an SDRAM ring onto two striped eMMC devices, and
tracks up to 48 satellites to tell, while recording, whether the capture is
spoiled by a blocked antenna or by interference.

The design is described in `doc/specification.rst`, the ports, registers and
recording format in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, the checks in `doc/verification.rst` and
`doc/memory_testbench.rst`, the pin and bank plan in `doc/pins.rst` and the
clock and reset plan in `doc/clocks_resets.rst`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one folder per unit |
| model/ | bit-exact C++17 model, its tools, unit tests and figure programs |
| tb/ | testbenches, device models and the recording scoreboard |
| constraints/ | pin plan, clock table and the LPF generated from them |
| flow/ | make includes and tool scripts |
| formal/ | Murphi models of the frame ring |
| tools/ | generators, checks and report scripts |
| tests/cases/ | scenarios and test inputs written by the project |
| runs/ | records of the runs that decided something |

## Test command

```
make ci
```

`.ci/run` installs the Debian packages it needs, refuses to run without the
FPGA tools (Yosys with read_slang, Verilator, Icarus, nextpnr-ecp5, ecppack),
and then runs `make -j$(nproc) -k ci`: the document check, lint in Verilator, Icarus
and Yosys, the model's unit tests, the host, capture and reset benches, the
core-domain unit benches against the model, the short top-level testbench, the
four-state Icarus run, a check that each of the two images is elaborated with
its own IS_FALLBACK, the short memory-side benches, whole-design synthesis
with nextpnr packing and a utilization check, the pin check and the planted
faults. A clean run took 11 minutes here on 15 cores (commit 1d67f89).

## Full-size targets (outside CI)

| Target | What it runs |
|---|---|
| `make pnr` | place and route of the whole design on grade 8, four seeds side by side (`PNR_SPEED=7` for grade 7) |
| `make pnr-report` | fmax per clock, crossings with their routed delays, utilization, placement picture |
| `make bitstream`, `make bitstream IMAGE=update` | the fallback image (IS_FALLBACK = 1, for flash address 0, next boot address 0x400000) or the update image (IS_FALLBACK = 0, for the update slot), each placed and routed from its own netlist; `IMAGE=update` works the same way for `synth`, `pack`, `pnr` and `pnr-report` |
| `make tb-top` | 790 ms of the whole image against the model, and a 115 ms run with 48 dumps on one sample |
| `make tb-mem`, `make tb-mem-full` | every memory-side scenario, full-size frames at 40, 40.5 and 40.7 MB/s |
| `make test-host-reference` | the reference monitor at full size |
| `make model` | the Murphi models of the frame ring |
| `make figures` | the model's performance figures, one record each in runs/ |
| `make lane-ooc`, `acq-ooc`, `loop-ooc`, `quality-ooc`, `capture-ooc`, `record-ooc`, `emmc-pnr`, `host-ooc`, `corr-place` | units timed alone |

`build/` holds every generated file. It can be a link to a cache folder, and
every stage is redone when the content of its inputs changes.

## Status

Synthesis and packing figures below come from the CI run of a clean clone of
commit 1d67f89 with an empty HOME (every CI check passed, 641 s), the switch
figure from the model of commit 415cc9c, the other model figures from commit
92ab2ce and the other figures from the runs named in runs/.

**The image fits but has not been routed.** Every unit is built at full count
and width, and the whole design packs to 70,736 COMB cells of 83,640 (84%),
62,277 flip-flops (74%), 168 block RAMs (80%) and 76 multipliers (48%). The placer's strict legalisation does not finish on
it: nextpnr lets the eight flip-flops of a logic tile share one clock and one
LSR net, and the netlist has 378 clock and LSR groups, most of them synchronous
clears in the lanes and searchers, whose flip-flops are as many as their COMB
cells. A diagnostic netlist with every flip-flop on its domain's reset (three
groups, not a working design) legalised in two minutes where every real
netlist ran 30 to 90 minutes without finishing, and its placement gave
estimates of 72.7 MHz for clk_core and 67.0 MHz for clk_mem against 90 and 100
MHz; it also routed completely, at 81.3 MHz for clk_core and 90.9 MHz for clk_mem, with the
slowest path of each named in `runs/top_pnr_attempts.md`, third round. The lanes are still 1.6 times
the plan's LUTs and the searchers 1.5 times (`doc/spec/budgets.rst`).

Met:

| Item | Result |
|---|---|
| Specification, interface, review table | complete; review rows name what covered each finding |
| Frame ring model check | both Murphi models pass (9.94 M and 0.74 M states, deadlock freedom included), eleven seeded bugs caught |
| Model | 53 unit tests, each also failing on its wrong input; ten seconds of four bands and 48 channels in 81 s |
| Lock at 45 dB-Hz | 25 of 25 signals in four bands lock in 2.39-3.26 s, C/N0 within 0.81 dB, TCXO cold start in 2.31-2.96 s |
| 30 dB-Hz | all six satellites acquired in 1.2-8.2 s and held to the end (model, one noise seed) |
| Noise-only lock flags | 0 in 13,632 decisions (95% bound 0.022%) |
| Verdicts | blockage in 270 ms, interference in 11-25 ms, none in 60 s nominal |
| Search centre (second review S2) | found on both clocks with both TCXO signs |
| Sequencer | a disable is acted on even if the channel is enabled again before the next visit, a search offered before it never starts the channel, and a channel waiting for a search gets one before any other channel gets a second (`tb-loop-sequencer`, eight re-enable timings, six channels on four searchers) |
| Fit | 70,736 of 83,640 COMB cells (84%), every other resource below 81%; the clk_core and clk_mem resets on global lines; unread carry outputs unhooked after synthesis (1,132 cells) |
| Equal RTL after the area passes | lane (1,671 to 1,511 COMB cells) and searcher (3,225 to 3,003) each proven equal to those of commit 6336d76 by a Yosys equivalence proof in synthesis form, which fails on a planted copy (`make lane-equiv`, `make acq-equiv`, outside CI) |
| Bit-exact RTL against the model | corr_bank 414 dumps, and 457 with commands in the enable cycle of an epoch end, searchers, loop engine, quality monitor; closed-loop runs with 255-chip codes at a code word of 2^28 (corr_bank and loop_top), also with random start values, and corr_bank with loop_top RTL in closed loop against a model loop started from the design's starts (`tb-corr-loop`, 308 dumps); commits of both contexts in each cycle around an epoch start (`tb-corr-edge`, 457 dumps); searches with 255 and 254-chip codes through the whole image, every snapshot word at the searcher's tag (`tb-top-search`); 16 ms of the whole image in CI with every status word and epoch word pair against the model's loop engine; a 115 ms run with 48 dumps on one sample and no late update |
| Recording | the 20 short memory scenarios with every sample read back from the eMMC models at its tag, at the slow and the fast corner of the SDRAM model with board delays (`tb-mem-record`, CI runs the ring scenarios at one corner); four stops with both frame builders closing; inside the top-level testbench, 86 frames read back through a 1.5 ms device stall; each domain reset alone mid-traffic; `recording` and LBA_START right after power-up and a clk_mem reset |
| Host port | every OFFLOAD packet one whole block across a clk_usb or a clk_mem reset; WR#, RD#, OE# high from configuration (`tb-mem-host-path`) |
| External interface budgets | SDRAM read window 0.26 ns of setup and hold on the rising edge with an 18-step output delay on the SDRAM clock; USB input hold 0.78 ns with a 64-step input delay; eMMC as before; every figure assumed and marked |
| Boot safety (S1) | a confirmed update that goes bad gets one PROGRAMN pulse and the fallback stays up |
| Both images | `make bitstream` and `make bitstream IMAGE=update`; CI checks that each is elaborated with its own IS_FALLBACK, and `make pack IMAGE=update` on commit a18c9a5 packed the update image to 74,548 COMB cells (89%) |
| Netlist smoke test | the synthesized netlist of commit 0b1dc41 under Verilator with the ECP5 cell models, checked at its pins only: host registers, the PPS tag, 36 live band records and 99,630 recorded sample words read back from both eMMC models; a copy with one sample bit tied fails with 49,887 errors (`make netlist-smoke`, `runs/netlist_smoke.md`) |
| Re-lock after a switch | all seven channels re-lock in 15-38 ms after a 90 degree step with the residual of δ, measured on the loop's own phase error against the synthesizer (seed 9), and 63 of 63 cases in 12-51 ms over seeds 1-9, with settling in two stages (FLL for the first 14 dumps, then the PLL alone, `runs/figure-switch.md`). The same 15 degree rule on the prompt phase meets 57 of 63, because a GPS L2 CM prompt carries 10.2 degrees rms of thermal noise at 45 dB-Hz; `tb-loop-settle` matches loop_top with the model through a switch with 48 channels in track |
| Line coverage | the CI benches hit 5,918 of the 6,191 RTL lines that Verilator instruments (95.5%, `make coverage`, `runs/coverage.md`); below 90% are the reference monitor (68.8%, δ is qualified only after 1.78 s, which only the full-size reference bench reaches), the loop registers (79.6%, no CI bench writes them) and the recording top (89.7%) |
| Storage at 40.5 MB/s per device | the pair carries 80.987 MB/s against the 80.911 MB/s of the recording with frames queued (`make tb-mem-full`: 79.987 at 40, 81.387 at 40.7 MB/s), so the design holds from 40.46 MB/s per device; writes are open-ended CMD25s that carry on from frame to frame (`runs/storage_40_5.md`). The assumed device figure of 40 MB/s still cannot carry the recording (2 × 40 < 80.911) |
| Units timed alone, grade 8 | clk_core units at 120 MHz: lane 127.2-133.0, searcher 134.4-141.8 (two seeds, see open items), loop engine 130.9-132.3 (two-stage settling), quality monitor 140.8-154.8, capture 154.9-167.6 MHz; clk_mem units at 133 MHz: recording 133.8-143.8 (six seeds), eMMC 139.9-149.0 MHz (four seeds, open-ended writes, `runs/storage_40_5.md`) |
| Pins | 155 ports with ball and I/O standard from the Trellis database, checked by `pins-check`; SDRAM and USB registers and delays packed into I/O cells |
| Planted faults | nine rows: four caught by their checks, three equivalent and two removed (their lines are gone), each with its reason |

Open, each with its cause:

| Item | State |
|---|---|
| Place and route of the whole image | not routed. Strict legalisation does not finish because of the flip-flop tile rule (one clock and LSR net per tile) with about 380 groups; moving synchronous clears into LUTs costs 7,055 COMB cells for groups below 128 and still did not finish. The lanes and searchers need their registers in one LSR group per domain, in the RTL. A diagnostic netlist with three groups (resets not those of the design) placed, and routed completely with router1 in about 50 minutes, at 81.3 MHz for clk_core (a carry chain timed through cells that block its carry, now shortened) and 90.9 MHz for clk_mem (recording flag crossing the die three times to the register hub), against 90 and 100 MHz. No routed fmax, hold figure or bitstream of the image exists |
| Searcher seed 3 alone | `make acq-ooc` seed 3 gives no result: the static placer stayed at 15.8% block RAM overlap and was stopped after 15 minutes. Seeds 1 and 2 meet 120 MHz |
| Area trees checked by proof only | the port B and tap select trees of the lane exist only in synthesis, so the benches simulate the plain selects and only `make lane-equiv` checks the trees; neither equivalence proof is in CI |
| Long top-level run | `make tb-top` (790 ms) not run on the current RTL; lock now comes 1 to 1.3 s after a start, so the run is probably too short for its lock checks. A 600 ms run of the RTL before the area pass passed, with every status word equal to the model |
| Correlator bank margin | routed alone at 94.89 MHz (lane of commit fd1996b), above the image's 90 MHz but short of the 120 MHz that a unit alone should keep (`runs/corr_bank_routed.md`) |
| Context 1 commit before a start | a context 1 commit that arrives in context 0's slot just before context 1 starts is cleared by the start while the model keeps it; no bench case (correlator bank section) |
| Recording margin | seed 6 of the recording unit alone met 133 MHz by 0.8 MHz; the paths are in the framer and the free list |
| Flash updater margin | meets its 100 MHz clk_mem alone (112.1-113.8 MHz) but not the third of margin (133 MHz) |
| Open-ended writes | a frame is confirmed by a CMD13 while its write is still open; a device that kept such blocks in volatile memory until CMD12 could lose up to a frame at a power loss. No real device was measured, the rate rests on the device model's rule that a block's busy time counts from the previous one of the same write, and planted `fail_writes` faults still count from the CMD25, which in a stream is not the start of a frame |
| Searcher timed alone after the chain change | `make acq-ooc` not rerun since the accumulators went to two phases a chain (commit 0b1dc41); the searcher benches and `make acq-equiv` pass |
| ODDRX1F models | the bench model in tb/models takes D1 on the falling edge, the stand-in that the RTL benches use and the netlist smoke test's model take both inputs on the rising edge; which one matches the part was not checked |
| Offload reads | at 25 MHz, because the DDR52 read window does not close at 50 MHz with the assumed I/O figures |
| Offload from a device that never becomes ready | stays busy, and refuses a start, until a clk_mem reset |
| Grade 7 | only units timed alone, some seeds below 120 MHz |
| Reset release | the clk_core and clk_mem resets reach their flip-flops through global buffers, and nextpnr does not time the release, as it did not through the fabric before |
| Not run | switch to the reference during a recording (R9), a top-level run through a switch with channels in track, board I/O timing |
| Hold | not analysed. nextpnr's own hold check takes the ECP5 global clock nets as having no delay, so clock skew is left out, and the project has no hold check of its own, so `make pnr-report` prints no hold figure. Hold at the pins rests on the interface budgets |

Assumed external figures (marked where they are used): ADC pipeline latency of
5 encode clocks, 20 MHz TCXO with ±2.5 ppm tolerance, VGA slope of 410
gain-word units per dB, eMMC sustained write rate of 40 MB/s and its I/O
timing, SDRAM of the IS42S32160F class, FT232H-class USB timing.
