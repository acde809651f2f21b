# Model speed on a ten-second four-band scenario

We ran the closed capture loop (IF synthesis, VGA, ADC, AGC, requantizer) and
all 48 lane contexts over `tests/cases/scen_four_band_45.txt`, ten seconds of
four bands with 25 signals, to see whether the model meets its speed target of
minutes on this machine with its default of six threads.

    make model-build
    time build/model/adm_lanes_run tests/cases/scen_four_band_45.txt

The tree was the working tree on top of commit 65ae84c, with the model files
not yet committed. Other jobs held the load average between 9 and 12 on the 15
cores during the run.

    tests/cases/scen_four_band_45.txt: 10.000 s of signal, 48 channels, 479883 dumps, 85.9 s elapsed
    real 1m25.996s  user 4m28.508s  sys 0m4.790s

A second run after the lane change below took 81.4 s (real 1m21.583s).

Before that run we timed the parts on 0.1 s of the same scenario with a small
benchmark that is not kept, at a similar load:

| Part and version | Elapsed for 0.1 s of signal |
|---|---|
| synthesis alone | 0.17 s |
| synthesis and capture loop, band states side by side | 2.21 s |
| synthesis and capture loop, band states local to each thread | 0.35 s |
| lanes, 14 multiply-adds per sample, members in memory | 0.86 s |
| lanes, products summed between code steps, weighted once | 0.51 s |
| lanes, same on local copies of the NCO state | 0.34 s |

The first version was slow for two reasons. The capture loop shared the VGA
filter state of the four bands in one cache line, which four threads wrote on
every sample, so each band now runs on local copies. The lane loop reread its
members on every sample, because an `int8_t` pointer may alias them, so the
span between code steps now runs on local variables. The unit tests gave the
same results before and after, and the test sums_against_direct_formula, added
afterwards, checks the summed form against a sample-by-sample evaluation.

The channels start open loop from the scenario's truth and are not tracked, so
the C/N0 column of the tool is only a sanity check. GPS L1 channels read 42.0
to 43.9 dB-Hz and GLONASS channels 43.6 to 44.5 dB-Hz, lower than 45 because
the code drifts under the vehicle acceleration without a loop. In the first
run the GPS L2 channels read 29.1 to 29.3 dB-Hz, because the noise replicas of
an idle-interleaved code held the signal under the lane rule of that time. The
lane section now alternates their sign on a parity of the non-idle chips, and
the second run reads 39.4 to 40.8 dB-Hz, which is the 3.01 dB of CL plus about
the same drift as GPS L1.

This run has no loop engine, sequencer or quality monitor. With them, the
closed-loop figure run of the same ten-second scenario took 130 s on
eight threads at a load near 20 (runs/figure-lock45.md).
