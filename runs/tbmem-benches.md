# Memory-side benches: first full run

The SDRAM, eMMC, USB host and configuration flash models, the recording
scoreboard and the benches of `doc/memory_testbench.rst` were run on the working
tree of 16:15 (commit 31781de plus the uncommitted recording, eMMC and host
RTL of that time), Verilator 5.046 with `--timing`. Commands:

    make tb-mem          # tb-mem-sdram tb-mem-emmc tb-mem-record tb-mem-host
    make tb-mem-fail     # planted faults
    make tb-mem-full     # full-size frames at 40 and 40.5 MB/s

## Results

| Bench | Cases | Result | Wall time |
|---|---|---|---|
| tb-mem-sdram | legal traffic, 12 rules broken once each | pass, each rule fired | 1 s |
| tb-mem-emmc | bring-up, writes, 7 injected faults, reads at 25 and 50 MHz, dead, restart, reset | pass | 7 s |
| tb-mem-record | 7 protocol scenarios, 8 of ours | 15 pass | 4 to 21 s each |
| tb-mem-host | protocol, resets with DOMAIN_RESET, flash updates | 3 pass | 30 to 80 s each |
| tb-mem-fail | 9 eMMC, 4 host, 6 scoreboard plants | 19 caught | |
| tb-mem-full | 65,536-byte frames at 40 and 40.5 MB/s | 1 pass, 1 miss | 17 s each |

A few lines from the logs:

    dead after 3.55 ms
    model: 1025 commands, 17 writes, 163 blocks written, 10 read, 1000 responses
    clk_core release sweep: 4 done, 36 refused
     clk_mem release sweep: 25 done, 15 refused
    after the slot went bad: 1 PROGRAMN pulses, image 0 loaded
    42 samples offered in reset, none may be recorded
    device 0: 6 frame writes, 1645.2 us each, 39.83 MB/s while writing
    pair 80.66 MB/s against 80.911 MB/s of recording at 40.50 MB/s per device: short

The silent eMMC device is declared dead 3.55 ms after its first failed
command, against about 3.6 ms in the eMMC specification. With the model's
fixed board delays a read at 50 MHz passes once CONFIG moves the DDR sample to
20 ns, as the eMMC specification allows for a measured board. With the attempt
mark planted away, the fallback reloads the bad slot 20 times in 30 ms, which is
the endless loop of case S1 in the design review. With the design as it
stands it reloads once. The frame write time at 40 MB/s, 1,645.2 µs, is the
1,645 µs that the specification derives.

## What the benches found

| Finding | Cause | Fix |
|---|---|---|
| An empty sample frame was written at stop, with the previous frame's tag and, after drops, a drop count without flag bit 0 | the builder closed a frame that had no sample | the recording unit writes no empty frame, drops at the end are counted in SAMPLE_DROPS only |
| A row stayed open for 200 µs after a clk_mem reset (tRAS max) | the SDRAM controller left the row to its initialization after the reset | the controller precharges at once after a clk_mem reset |
| Storage short at 40.5 MB/s per device | 6.6 µs of commands per frame, left out of the ring budget | none yet, listed below |
| A stale data line from an aborted read blocked the next write in our own eMMC model | a drive scheduled before the abort took the lines again | the model drops drives scheduled before an abort |

## Open

* `mem_full_size_40_5` fails: at 40.5 MB/s per device the two controllers
  deliver 80.66 MB/s against the 80.911 MB/s of the recording. The eMMC
  specification needs 40.6 MB/s per device, while the recording specification
  and the architecture take 40.5 MB/s as the rate at which the design holds.
  The test stays in as a miss until the figure is settled.
* The protocol scenarios run at one sample every three clk_core cycles and
  80 MB/s per device, because their 4 to 6 slot rings cannot take 40 Msps (see
  the testbench document). Full rate is covered by our 64-slot and full-size
  scenarios.
* Samples and records that arrive in the first microseconds after a start are
  not recorded (327 samples at full size). The first frame's tag is exact and
  flagged, so no rule is broken, and the benches start their stimulus 2 µs
  after `recording` rises.
* Not run: the models inside the top-level harness (tb/top belongs to the
  harness), DDR reads at 50 MHz, any board timing beyond the fixed delays of
  the eMMC model, and a real flash's program and erase times.
