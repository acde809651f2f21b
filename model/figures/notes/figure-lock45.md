## Cause and fix

Under the earlier track rule (runs/figure-lock45-code-lock-rule.md) GLONASS L1
k = -7 (channel 17) entered track at about 1.3 s on code lock while its carrier
NCO was still 20 to 60 Hz away from the signal, and never gained carrier lock.
Before bit synchronization the four-quadrant FLL of the pull-in set takes a
half-cycle error from every meander or data transition, about one dump pair in
10 to 13 for GLONASS, and the track set (10 Hz PLL without FLL) cannot pull
that offset in. The search and the start were right, since the channel started
280 Hz off, inside its 500 Hz bin.

The loop engine section now moves a channel from pull-in to track only on a
decision with bit synchronization, carrier lock and code lock. The program of
the loop engine and the model were changed in the same way. The run also has
the new default of set 2, which no channel uses here because the figure has no
reference switch.

| Case | Code lock only | Carrier and code lock |
|---|---|---|
| scen_four_band_45, channel 17 (GLONASS L1 k = -7) | never | 1.51 s |
| scen_four_band_45, latest lock | 9.16 s (channel 22), one signal never | 2.04 s (channel 4) |
| scen_tcxo_cold, latest lock | 1.87 s | 1.62 s |
| Signals within 10 s | 29 of 30 | 30 of 30 |

A two-quadrant FLL discriminator was not tried.
