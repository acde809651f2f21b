# Memory-side benches: first full run

The SDRAM, eMMC, USB host and configuration flash models, the recording
scoreboard and the benches of `doc/memory_testbench.rst` were run on the working
tree of commit 31781de with the recording, eMMC and host RTL as they stood
uncommitted at the time, Verilator 5.046 with `--timing`. Commands:

    make tb-mem          # tb-mem-sdram tb-mem-emmc tb-mem-record tb-mem-host
    make tb-mem-short    # the CI set, with only the seven protocol scenarios
    make tb-mem-fail     # planted faults
    make tb-mem-full     # full-size frames at 40, 40.5 and 40.7 MB/s

## Results

| Bench | Cases | Result | Wall time |
|---|---|---|---|
| tb-mem-sdram | legal traffic, 12 rules broken once each | pass, each rule fired | 1 s |
| tb-mem-emmc | bring-up, writes, 7 injected faults, reads at 25 and 50 MHz, dead, restart, reset | pass | 7 s |
| tb-mem-record | 7 protocol scenarios, 9 of ours | 16 pass | 4 to 29 s each |
| tb-mem-host | protocol, resets with DOMAIN_RESET, flash updates | 3 pass | 30 to 80 s each |
| tb-mem-fail | 9 eMMC, 4 host, 8 recording plants | 21 caught | |
| tb-mem-full | 65,536-byte frames at 40, 40.5 and 40.7 MB/s | 2 pass, 1 miss | 17 to 20 s each |

`make tb-mem`, `make tb-mem-short` and `make tb-mem-fail` each passed as a
whole (exit 0). A few lines from the logs:

    dead after 3.55 ms
    model: 1028 commands, 17 writes, 163 blocks written, 14 read, 1003 responses
    clk_core release sweep: 5 done, 35 refused
     clk_mem release sweep: 25 done, 15 refused
    after the slot went bad: 1 PROGRAMN pulses, image 0 loaded
    42 samples offered in reset, none may be recorded
    device 0: 6 frame writes, 1645.2 us each, 39.83 MB/s while writing
    pair 80.66 MB/s against 80.911 MB/s of recording at 40.50 MB/s per device: short
    pair 81.06 MB/s against 80.911 MB/s of recording at 40.70 MB/s per device: holds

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
| A row stayed open beyond tRAS max after a clk_mem reset | the SDRAM controller left the row to its initialization after the reset | the controller precharges at once after a clk_mem reset |
| Storage short at 40.5 MB/s per device | about 6.8 µs of commands per frame, left out of the ring budget | none yet, listed below |
| A stale data line from an aborted read blocked the next write in our own eMMC model | a drive scheduled before the abort took the lines again | the model drops drives scheduled before an abort |

## Open

* `mem_full_size_40_5` fails: at 40.5 MB/s per device the two controllers
  deliver 80.66 MB/s against the 80.911 MB/s of the recording. The eMMC
  specification needs 40.6 MB/s per device, while the recording specification
  and the architecture take 40.5 MB/s as the rate at which the design holds.
  The test stays in as a miss. The commands take 6.8 µs per frame in the
  bench (1,645.2 µs at 40 MB/s against 1,638.4 µs of blocks), so the storage
  holds from 40.63 MB/s per device, and the case at 40.7 MB/s passes.
* The protocol scenarios run at one sample every three clk_core cycles and
  80 MB/s per device, because their 4 to 6 slot rings cannot take 40 Msps (see
  the testbench document). Full rate is covered by our 64-slot and full-size
  scenarios.
* Samples and records that arrive in the first microseconds after a start are
  not recorded (327 samples at full size). The first frame's tag is exact and
  flagged, so no rule is broken, and the benches start their stimulus 2 µs
  after `recording` rises.
* Not run here: the models inside the top-level harness, which has its own
  targets, any board timing beyond the fixed delays of the eMMC model (so the
  50 MHz read says nothing about a real board), and a real flash's program and
  erase times.
