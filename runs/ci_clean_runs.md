# Clean CI runs and the planted-fault runner

Each run below is `.ci/run` on a fresh clone of the named commit, with an
empty HOME, on a machine of 15 cores.

| Commit | Make jobs | Wall time | CPU time | Result |
|---|---|---|---|---|
| 254fb48 | 6 | 40 min 26 s | 97 min | failed: planted fault row 8 "check 'tb-mem-short' does not pass on the clean tree" |
| 320dd97 | 6 | 27 min 3 s | 163 min | passed |
| 27bf973 | 15 | 14 min 43 s | 141 min | passed |

The first run shared the machine with other work, so its wall time says
little. Its failure did not come from the design. `tools/mutate.py` copies the
tree for each check and runs make in the copy, and that make inherited the
flags and the job server of the make that called it (and, in a run with
`BUILD=` on the command line, that folder too). In the copy the memory
benches then failed to build or found no folder for their logs:

    tb_mem: build of rec_4096_6_750 failed, see build/tbmem/rec_4096_6_750/build.log
    FileNotFoundError: [Errno 2] No such file or directory: 'build/lead/ci/tbmem/mem_stop_order_absent_2us.fast.log'

The same check passed when run alone on an export of 254fb48. The copies now
run `make -j4` with MAKEFLAGS, MFLAGS, MAKELEVEL and BUILD removed from their
environment, and a failed bench build prints the end of its log. Row 8 alone,
with a bogus MAKEFLAGS and BUILD in the environment, was then caught by
`tb-mem-short`. Row 8's line had moved by six lines in the recording change,
so a row is now applied to the line with the same text when that text occurs
once in the file.

The second run passed but took 27 minutes. The new benches added 65 minutes of
CPU time, most of it in the Verilator build of the host path bench, which the
planted-fault target makes twice more, for the clean copy and for row 8. That
target ran its eight checks one after another and held the end of the run. It
now runs four at a time in copies of their own, with a time-out of 30 minutes
each, and `.ci/run` gives make one job per core. The third run took 14 min
43 s.

Not checked: the runs were made on this machine only, so a CI machine with
fewer cores will take longer, roughly in proportion to the 141 minutes of CPU
time.

## Runs of 87157a6 to 8e00b71

| Commit | Result | Time | Cause and fix |
|---|---|---|---|
| 87157a6 | failed at `synth` | stopped after 811 s | `make -j ci` built `adamello_top.json` twice at once, in the sub-make of `synth` and as the prerequisite of `pack`; one `tools/carry_outs.py` read the netlist while the other Yosys rewrote it (JSON decode error). `synth` now takes the netlist as a prerequisite (2d242a1) |
| 328ae56 | passed | 1,413 s | the unit syntheses now waited for the whole design; they became prerequisites of `synth` as well (8e00b71) |
| 8e00b71 | passed | 1,012 s | |

All three ran on a clean clone with `env -i PATH=$PATH HOME=<empty> TERM=dumb
./.ci/run`, beside place and route runs of the whole image, so the times are
those of a loaded machine.

## Run of 1d67f89

| Commit | Result | Time | Cause and fix |
|---|---|---|---|
| 1d67f89 | passed | 641 s | |

A clean clone with `env -i PATH=$PATH HOME=<empty> TERM=dumb ./.ci/run`, beside
the netlist smoke test (two Verilator builds and runs) on the same machine. The
pack read 70,736 COMB cells, 62,277 flip-flops, 168 block RAMs and 76
multipliers, and `control_sets` 378 clock and LSR groups.
