# Line coverage of rtl/ by the CI benches

`make coverage` builds every Verilator bench of the CI set again with its CI
flags and `--coverage-line`, runs the passing run of each CI target, verilates
adamello_top alone with coverage as a census of the lines, merges the data with
verilator_coverage and writes `BUILD/coverage/report.md`, with the lines not
hit in `uncovered.txt`. The targets are tb-unit, tb-top-short, tb-top-search,
tb-mem-short (the recording scenarios are built per configuration with the
flags of `tools/tb_mem.py`), test-host and the capture and reset benches, 37
runs in all. The planted wrong runs are left out, because they change what a
bench expects and not what it drives. The Icarus runs, the clock and SDRAM
model benches and the Python self-tests carry no RTL line data.

The figure is the share of the lines that Verilator instruments, a line
counting as hit when any block or branch point on it was reached. A file that
no bench compiles counts with the census lines, all missed. There is no such
file now.

## Result

The run was made on 22 December in a clean export of commit 80073a9
(`git archive`) with the new files of this record added, by
`make -k BUILD=<cache folder> COV_JOBS=2 coverage`. It passed, including its
planted empty data file, in 45 minutes of which 21 were paused to leave the
cores to other runs (the 16 ms tb-top-short run alone took 1,478 s with
coverage):

    coverage-report-fail: an empty data file was rejected as it must be
    line coverage of rtl/: 5918 of 6191 instrumented lines, 95.5%

| Files | Lines | Hit | Percent |
|---|---:|---:|---:|
| all of rtl/ | 6,191 | 5,918 | 95.5 |
| rtl/host/ref_monitor.sv | 228 | 157 | 68.8 |
| rtl/loop/loop_registers.sv | 59 | 47 | 79.6 |
| rtl/record/record_top.sv | 176 | 158 | 89.7 |

Every other file is at 90% or more (shares are rounded down). Eight files have
no instrumented line (the packages, the cell black boxes and loop_top, which
only wires its parts).

Besides the planted empty file, the report script was seen to reject a missing
data file and one with an unparsed line, each run once by hand beside the data
of the corr_bank bench:

    coverage_report: BUILD/coverage/planted/missing.dat: missing
    coverage_report: BUILD/coverage/planted/bad.dat:2: unparsed line

Without the census, a report of the corr_bank runs alone read 99.3%, because
the files that no bench had compiled counted with no lines. With it the same
report reads 12.9%.

## Lines not hit

We read every line in `uncovered.txt`. They fall into five groups.

- The reference monitor's δ measurement, its comparisons, the qualification,
  the failure handling and the switch back (ref_monitor.sv, 71 lines). δ is
  qualified only after 1.78 s, far beyond every CI run. The full-size bench
  `test-host-reference` (outside CI) reaches them and was not run here.
- Error paths that no CI bench provokes: eMMC initialization failures (OCR
  time-out, wrong state, no DDR52 mode, status errors), read and busy time-outs
  and errors during offload reads (emmc_ctrl.sv 46 lines, emmc_dat.sv 14), and
  the dropped-record counter of the quality monitor.
- Registers that no CI bench writes or reads: the loop engine's pull-in, loss,
  settling and hand-over settings and its busy clear (loop_registers.sv 96,
  127-136, 159), the quality monitor's thresholds, the capture settings (VGA
  enable, AGC setpoints and gain limits, requantizer scale) and several
  recording registers (RECORD_BUILT, MAX_ATTEMPTS, the SDRAM cycle counts,
  LBA_START1, OFF_LBA, OFF_BLOCKS).
- Offload read from an eMMC device (record_top.sv 545-585). The CI host path
  bench offloads ring slots only.
- The step of a weak-signal search to its next bin pair (searcher.sv 253,
  261-266), and the default arms of state machines that cannot be reached.

Code under `ifdef SYNTHESIS` is never instrumented and not in the figure: 474
non-blank lines, most of them the hand-mapped adder and select trees of
acq_accumulator.sv (162), lane.sv (99), lane_adder.sv, loop_adder.sv,
loop_divider.sv and emmc_stat_adder.sv, the DDR cells of emmc_io.sv and the
USRMCLK of flash_updater.sv. No RTL bench simulates them. The equivalence
proofs (`lane-equiv`, `acq-equiv`) cover the lane and searcher trees, and the
netlist smoke test runs all of them, but neither gives line data.

No test was added for this record.

## Runs that failed first

The first runs were made in the shared working tree, which held other
uncommitted changes to the loop engine, the eMMC controller, its model and
several benches, some of them made while the runs went on. There the loop
engine bench failed once (`search job 1 differs from the model: centre
1011887696, model 1011464798`, after the model changed and before the RTL
did), and tb-top-short failed in three builds, with and without coverage:

    ERROR at 8273.000 us: device 1 never took its stall

The same tree gave 95.1% over 35 runs. In the clean export every run passes,
tb-top-short included, so neither failure belongs to 80073a9, and the figures
above replace those of the shared tree.

## Not run

The full-size benches, and line coverage of the Icarus four-state runs.
