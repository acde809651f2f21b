# Murphi runs of the frame ring

Run on commit 65ae84c with formal/, flow/mk/record.mk and tests/cases/rec_*.txt not yet committed.
Rumur 2025.02.02 (Debian package), verifiers compiled with `cc -O2 -mcx16`, 4 threads, on the shared
15-core machine.

## Clean models (`make model`)

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| ring_protocol.m | 3 slots, 2 devices, 2 attempts, 5 frames, up to 4 failed writes | 8,439,378 | 18,567,148 | 136 s | no error, all 6 covers hit |
| ring_pipeline.m | 3 slots, 2 devices, 2 attempts, 4 frames of 2 bursts, read latency 2, up to 4 failed writes | 742,403 | 4,526,039 | 61 s | no error, all 6 covers hit |

Both runs include the liveness property (from every state the recording can still finish), which takes
about half the time. A cover that is never hit fails the run, so the failure paths are known to be reached.

```
ring_protocol: pass,    8439378 states, 18567148 rules fired in 136s.
ring_pipeline: pass,    742403 states, 4526039 rules fired in 61s.
```

## What the first pipeline run found

The first version of ring_pipeline.m queued a frame for the devices when the arbiter granted its last
write burst. The verifier stopped after 21 states:

```
Assertion failed: formal/ring_pipeline.m:300.7-88: write to a slot the framer does not own
```

The trace is short. The last burst is granted, refresh holds the controller for two cycles, and in those
cycles the ready queue is read and device 0 takes the slot, so the write lands in a slot that a reader
already owns. We reran with the check relaxed to "not a free slot" to see whether data could go wrong,
and it could not (82,211 states, no error), because the controller executes in grant order and the reader's
first read is granted behind the held write. We still moved the hand-over to the cycle the last write
executes, so ownership stays strict and a later controller that reorders by bank cannot break it. The
cost is the length of one burst per frame. The scenario tests/cases/rec_last_burst_refresh.txt covers it.

| Version | States | Result |
|---|---|---|
| queued at grant of the last burst | 21 | ownership assertion fails |
| same, ownership check relaxed | 82,211 | no error |
| queued when the last burst is written | 76,242 (4 frames, 2 failures) | no error |

The first ring_protocol run with at most three failed writes never reached "both devices out", so the
failure limit was raised to four. No other counterexample came up in the clean models.

## Seeded bugs (`make model-seeds`)

Each check was shown to fail once. The patches are in formal/seeds/, and the target fails unless each is
caught by the check named in formal/seeds/expected.txt.

| Model | Seeded bug | Caught by |
|---|---|---|
| protocol | slot freed after a failed attempt that is repeated | invariant "ownership" |
| protocol | failed LBA recorded one past the failed frame | "readable copy is a failed write" (data) |
| protocol | frame moved without the moved flag | invariant "order" |
| protocol | frame freed after its last failed attempt | "frame lost or duplicated" |
| protocol | dropped sample frame not counted | "drop at the end not counted" |
| protocol | framer waits for a slot instead of dropping | deadlock |
| pipeline | repeat sent before the reader has drained | "device received data of another frame or burst" (data) |
| pipeline | frame queued at the grant of its last burst | invariant "ownership" |
| pipeline | ready queue read newest first | invariant "order" |
| pipeline | hand-over kept when the holding device dies too | liveness "deadlock freedom" |

All ten were caught (2 min 12 s for the set).

## Not checked

The models leave out the eMMC command sequences, refresh timing beyond an arbitrary hold, bank timing,
burst lengths above two, the offload client and the live record path, record frames in the pipeline model
(the protocol model has both frame types) and any ring larger than three slots.
