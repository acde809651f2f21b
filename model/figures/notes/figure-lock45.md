## Cause of the miss

GLONASS L1 k = -7 (channel 17) reaches track at about 1.3 s on code lock, while
its carrier NCO is still 20 to 60 Hz away from the signal. Under the current rule
of the loop engine section a decision with bit synchronization and code lock
moves pull-in to track, and code lock does not need the carrier. The track set
(10 Hz PLL without FLL) cannot pull that offset in, so the channel keeps code
lock and C/N0 but never gets carrier lock (DF near -1e5 against PF 1.8e6). Its
pull-in had swung from +280 Hz through -66 Hz because the four-quadrant FLL
discriminator takes a 0.5-cycle error from every meander or data transition
before bit synchronization, which for GLONASS is about one dump pair in 10 to 13.
The search and the start were right: the channel started 280 Hz off, inside its
500 Hz bin, as the other GLONASS channels did, so neither the frequency-channel
arithmetic at k = -7 nor the search window is at fault.
An earlier run of this figure with carrier lock also required for track
(runs/figure-lock45-carrier-rule.md) had every signal locked within 1.73 s. The fix belongs to the loop engine section:
require carrier lock for track again, or use a two-quadrant FLL discriminator.
