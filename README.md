# adamello-gnss recorder image

FPGA image of a four-band GNSS raw-IF recorder with a 48-channel signal-quality
monitor, for the LFE5U-85F (grade 8, CABGA554). Two dual 8-bit ADCs sample GPS
L1, GLONASS L1, GPS L2 and GLONASS L2 at 40 Msps. The image records all four
bands as 4-bit samples through an SDRAM ring onto two striped eMMC devices, and
tracks up to 48 satellites to tell, while recording, whether the capture is
spoiled by a blocked antenna or by interference.

The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, the pin and
bank plan in `doc/pins.rst` and the clock and reset plan in
`doc/clocks_resets.rst`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one folder per unit |
| model/ | bit-exact C++17 model, its tools and unit tests |
| tb/ | testbenches and device models |
| constraints/ | pin and clock constraints (LPF) |
| flow/ | make includes and tool scripts |
| formal/ | Murphi models of the frame ring |
| tools/ | generators and report scripts |
| tests/cases/ | test inputs written by the project |
| runs/ | records of the runs that decided something |

## Test command

```
make ci
```

`.ci/run` installs the Debian packages it needs and then runs `make ci`: lint in
Verilator, Icarus and Yosys (read_slang), the model's unit tests, the unit
testbenches, the short-frame top-level testbench, the four-state Icarus run,
full synthesis with nextpnr packing, the constraint check and the planted-fault
table.

## Full-size targets (outside CI)

| Target | What it runs |
|---|---|
| `make pnr` | place and route of the whole design on grade 8, four seeds side by side |
| `make pnr-report` | fmax and hold per clock, crossings, utilization, placement picture |
| `make model` | the Murphi models of the frame ring |
| `make figures` | the model's performance figures, one record each in runs/ |

`build/` holds every generated file. It can be a link to a cache folder, and
every stage is redone when the content of its inputs changes.

## Status

The status table is updated with every landing and names the commit its
figures come from.
