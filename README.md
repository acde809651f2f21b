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
and then runs `make -j6 -k ci`: the document check, lint in Verilator, Icarus
and Yosys, the model's unit tests, the host, capture and reset benches, the
core-domain unit benches against the model, the short top-level testbench, the
four-state Icarus run, the short memory-side benches, whole-design synthesis
with nextpnr packing and a utilization check, the pin check and the planted
faults. A clean run took 18 to 21 minutes here.

## Full-size targets (outside CI)

| Target | What it runs |
|---|---|
| `make pnr` | place and route of the whole design on grade 8, four seeds side by side (`PNR_SPEED=7` for grade 7) |
| `make pnr-report` | fmax per clock, crossings with their routed delays, utilization, placement picture |
| `make tb-top` | 450 ms of the whole image against the model |
| `make tb-mem`, `make tb-mem-full` | every memory-side scenario, full-size frames at 40, 40.5 and 40.7 MB/s |
| `make test-host-reference` | the reference monitor at full size |
| `make model` | the Murphi models of the frame ring |
| `make figures` | the model's performance figures, one record each in runs/ |
| `make lane-ooc`, `acq-ooc`, `loop-ooc`, `quality-ooc`, `capture-ooc`, `corr-place` | units timed alone |

`build/` holds every generated file. It can be a link to a cache folder, and
every stage is redone when the content of its inputs changes.

## Status

Figures below come from commit 339951f and the runs named in runs/.

**The image does not fit the device yet.** Every unit is built at full count
and width, but the whole design packs to 101,318 COMB cells against 83,640
(121%), so no place and route of the whole image has been run, and `make ci`
fails at its utilization check after `pack`; every other CI step passes (a
clean clone of commit b82337e with an empty HOME took 21 minutes). Flip-flops (80%), block RAMs
(78%) and multipliers (49%) fit. The 24 lanes take 47,260 LUT-equivalents
against the plan's 20,400, and every other unit is 1.2 to 2.1 times its
estimate (`doc/spec/budgets.rst`, `runs/top_full_synth_pack.md`).

Met:

| Item | Result |
|---|---|
| Specification, interface, review table | complete; review rows name what covered each finding |
| Frame ring model check | both Murphi models pass (8.44 M and 0.74 M states, deadlock freedom included), ten seeded bugs caught |
| Model | 44 unit tests, each also failing on its wrong input; ten seconds of four bands and 48 channels in 81 s |
| Lock at 45 dB-Hz | 25 of 25 signals in four bands lock in 0.99-2.04 s, C/N0 within 0.81 dB, TCXO cold start included |
| Noise-only lock flags | 0 in 13,632 decisions (95% bound 0.022%) |
| Verdicts | blockage in 270 ms, interference in 11-25 ms, none in 60 s nominal |
| Search centre (second review S2) | found on both clocks with both TCXO signs |
| Bit-exact RTL against the model | corr_bank 421 dumps, searchers, loop engine, quality monitor; 26 ms of the whole image (1,039,467 sample words, dumps, PPS tag); a 115 ms run with 48 dumps on one sample and no late update |
| Recording | 16 ring scenarios with every sample read back from the eMMC models at its tag; each domain reset alone mid-traffic |
| Boot safety (S1) | a confirmed update that goes bad gets one PROGRAMN pulse and the fallback stays up |
| Units timed alone, grade 8, clk_core units at 120 MHz | lane 127.8-130.0, searcher 138.3-146.6, loop engine 122.1-130.4, quality monitor 135.4-147.0, capture 150.0-161.6 MHz |
| Pins | 155 ports with ball and I/O standard from the Trellis database, checked by `pins-check` |
| Planted faults | seven rows: four caught by their checks, three equivalent with their reasons |

Open, each with its cause:

| Item | State |
|---|---|
| Fit and place and route of the whole image | not run: 121% of the COMB cells; the lanes' accumulate path, dump header path and NCO start multiplexers are the next cuts, and every unit is above its estimate |
| Correlator bank timing | placement estimate 100.4 MHz alone against 120 MHz; no routed figure of the bank yet |
| clk_mem and clk_usb units | meet their clocks alone but not with a third of margin: recording 105.2-114.4 MHz, eMMC 120.0-129.2 MHz, flash updater 106-112 MHz at 100 MHz |
| 30 dB-Hz | acquired in 2.7-8.2 s but not held: a 1 ms frequency discriminator is too noisy there |
| Re-lock after a switch | six of seven channels in 46-98 ms, GLONASS L2 k = -2 in 267 ms |
| 450 ms top-level run | GPS L1 locks with 1,310 dumps equal to the model, but GPS L2 stays in pull-in after its hand-over and GLONASS L1 does not lock |
| Storage at 40.5 MB/s per device | short (80.66 against 80.911 MB/s) because of the per-frame commands; the design holds from 40.63 MB/s, the assumed device figure is 40 MB/s |
| Offload reads | at 25 MHz, because the DDR52 read window does not close at 50 MHz with the assumed I/O figures |
| Grade 7 | only some units timed alone |
| Not run | switch to the reference during a recording (R9), RTL dump match through a switch, the recording scoreboard inside the top-level harness, a netlist-level smoke test, line coverage of the whole testbench (rtl/host 98.4%), hold analysis (nextpnr gives none on ECP5), board I/O timing |

Assumed external figures (marked where they are used): ADC pipeline latency of
5 encode clocks, 20 MHz TCXO with ±2.5 ppm tolerance, VGA slope of 410
gain-word units per dB, eMMC sustained write rate of 40 MB/s and its I/O
timing, SDRAM of the IS42S32160F class, FT232H-class USB timing.
