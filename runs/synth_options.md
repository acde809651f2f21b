# Synthesis options: abc9 and -dff

Question: would `synth_ecp5 -abc9` make the lanes and searchers smaller? Run on
the working tree of this session with `flow/synth.tcl` and two copies of it in
the build tree that differ only in the synth_ecp5 options. The corr_bank runs
used one snapshot of rtl/corr, copied before the runs, because the lane RTL was
changing at the time.

## What we found

Yosys 0.69's `synth_ecp5` is a wrapper of `synth_lattice`, whose script maps
LUTs with `abc9 -W 300` in every case (its help lists no other mapper). The
`-abc9` option is accepted and changes nothing, so our flow already uses abc9.
The one related option left is `-dff`, which runs abc9 with `-dff` and lets it
work across flip-flops.

| Unit | Options | LUTs | FFs | Run time |
|---|---|---|---|---|
| search_bank | default | 20,263 | 14,419 | 81 s |
| search_bank | -abc9 | 20,263 | 14,419 | 98 s |
| search_bank | -dff | 20,187 | 14,367 | 161 s |
| corr_bank (snapshot) | default | 55,882 | 50,464 | 340 s |
| corr_bank (snapshot) | -dff | stopped unfinished after 42 minutes | | |

LUTs count every LUT4 and two for each CCU2C.

## Decision

`flow/synth.tcl` stays as it is. `-dff` saves 0.4% on the searchers at twice the
run time and does not finish in reasonable time on the lanes, and `-abc9` is
what the flow already does. The size of the lanes has to come from the RTL.

## Not checked

No out-of-context timing was run on the `-dff` netlists, because none was worth
taking further.
