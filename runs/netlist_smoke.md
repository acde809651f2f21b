# Smoke test of the synthesized netlist

The netlist is `build/top/adamello_top.json` of `make synth` at commit 80073a9
(the fallback image, FRAME_BYTES 65,536), synthesized on 22 December with an
RTL hash equal to that commit's. `make netlist-smoke` writes it as Verilog with
Yosys (`write_verilog -noattr`), compiles it under Verilator 5.046 with the
Yosys ECP5 simulation library (`cells_sim.v`, read where it is installed), the
clock models of tb/models and the cell models of `tb/netlist/netlist_cells.sv`,
and runs `tb/netlist/netlist_smoke_tb.sv` on it. The same bench runs on a copy
in which Yosys ties bit 0 of the captured sample word (`sample_word[0]`, band 0)
to 0, and that run must fail. The runs below were made in a clean export of
80073a9 (`git archive`) with the new files of this record added, because the
shared working tree held other uncommitted changes to models and benches.

## The bench

The bench drives the pins only and checks what comes out of them:

| Check | How |
|---|---|
| host port | HOST_ID, a HOST_SCRATCH write and read-back, MAX_ATTEMPTS after power-up |
| PPS | the tag latched for a PPS edge 3 ns after an encode edge, read over the host port, must be the ADC model's last conversion, which ties tags to conversions at the pins |
| live band records | every band record that reaches the USB host model against the model's capture stage fed with the codes the ADC model drove |
| recording | 2.5 ms recorded, then every frame on both eMMC models read back: magic, version, header CRC, one frame per sequence number, no drop, sample frames back to back, and every sample word against the model's word for the codes driven at its tag |

Internal signals are not used, except the input of the USRMCLK cell, which is
the configuration clock pin and feeds the SPI flash model.

## Getting the netlist to simulate

The Yosys library leaves DP16KD as a black box and has no MULT18X18D, IDDRX1F
or USRMCLK, so `netlist_cells.sv` models them, each only in the configurations
the netlist uses (168 block RAMs at 4, 9, 18 and 36 bits with a 9/18 pair, 76
multipliers without registers) and stopping on any other. IDDRX1F takes the
latency of the RTL's behavioural stand-in, so its timing is the budget's
assumption and not checked here. Three more steps were needed:

- 399 carry outputs that `tools/carry_outs.py` unhooks are tied to x in the
  JSON, which Verilator refuses on an output (`PORTSHORT`), so the Verilog copy
  leaves them open.
- Synthesis writes every default parameter of EHXPLLL and ODDRX1F, which the
  clock models do not declare (`PINNOTFOUND`). The Yosys script checks that the
  unused PLL outputs, the trim and phase features and the ODDRX1F GSR are at
  their defaults and then removes those parameters.
- The library reads its flip-flop and I/O cells twice unless NO_INCLUDES is
  defined, and the cell models must come first so that their DP16KD wins over
  the black box. The make rule fails on any module other than DP16KD and
  ODDRX1F declared twice.
- The ODDRX1F of `tb/models/clock_primitives_model.sv` takes D1 at the falling
  edge, while the behavioural stand-in in `emmc_io.sv`, which every RTL bench
  simulates, registers both inputs on the rising edge. With the former the
  eMMC clock of the netlist moved by half a clk_mem cycle, the device models
  reported `RULE: start bit shorter than one clock` and every frame header read
  back was bad. `netlist_cells.sv` therefore has its own ODDRX1F, which takes
  both inputs on the rising edge. Which of the two matches the device was not
  checked against the vendor's description here, and the SDRAM clock, with
  constant inputs, is the same under both.

## Simulator and times

| Step | Time |
|---|---|
| Yosys, JSON to Verilog (77.7 MB) | 10 s |
| Verilator, four output groups (default), 3 jobs, a bench with clocks only | 39 min, most of it in two groups |
| Verilator, `--output-groups 0`, 3 jobs | 761 to 855 s, 5.4 GB (1,585 s with 2 jobs on a loaded machine) |
| simulation of the smoke run, 10 ms | 1,025 s (9.3 µs per second), 36 MB |

## Results

The netlist as built, bench and cell models as committed here:

    netlist_smoke_tb: PPS latched tag 548
    netlist_smoke_tb: recording unit and both devices ready at 3.748 ms
    netlist_smoke_tb: recording drained 3.272 ms after the stop
    netlist_smoke_tb: 5 frames (4 sample frames) on devices 0 and 1 (3 and 2), 99630 words against the driven samples
    netlist_smoke_tb: 36 live band records against the model, 0 other records
    netlist_smoke_tb: PASS

The devices were ready at 3.748 ms, as in the RTL's top-level run.

| Run | Bench and models | Result |
|---|---|---|
| netlist | final | pass, 99,630 sample words and 36 band records |
| netlist | ODDRX1F of tb/models, model started one tag late | fails: band records at tag 0 missing in the model, gain one AGC step off, `RULE: start bit shorter than one clock`, bad frame headers |
| copy with `sample_word[0]` tied to 0 | same as the row above | fails, but on the same errors, so the sample check was not seen to catch the tie |
| copy with `sample_word[0]` tied to 0 | final | fails on the sample check, 49,887 errors |

`make netlist-smoke` was then run as one command with the final files, on a
netlist synthesized from the RTL of commit 0b1dc41 (two phases to a searcher
carry chain, open-ended eMMC writes, two-stage settling). It passed, in 977 s
of simulation for the good netlist, and the planted copy failed on the sample
words as it must:

    netlist_smoke_tb: 36 live band records against the model, 0 other records
    netlist_smoke_tb: PASS
    ERROR at 9528.322 us: sample frame 0 word 0 (tag 149913) is fdc6, driven fdc7
    netlist_smoke_tb: FAIL, 49887 errors
    netlist-smoke: the netlist passes, the copy with sample_word[0] tied to 0 fails as it must

Icarus was not tried on the full netlist, because Verilator already took 13
to 15 minutes to build and simulates 10 µs per second, and an event-driven run
of 62,000 flip-flops would be far slower.

## Weaknesses

- One planted fault only, in the sample path.
- The loop engine ROM, the lanes' sine tables and the quality monitor's hold
  memory (block RAMs with initial contents) are not checked at the pins in this
  run, because no channel is enabled.
- The bench's cell models are our own and were checked only through this run.
- No timing: the netlist has no delays.
