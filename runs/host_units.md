# Host port units: testbenches, synthesis and out-of-context timing

Runs: `make lint-host`, `make test-host`, `make test-host-reference`,
`make host-coverage`, `make synth-host` and `make -j3 host-ooc` (nextpnr-ecp5 `--85k --package
CABGA554 --speed 8 --out-of-context --placer static --freq 100`, seeds 1 to 3).
Working tree on top of commit 31781de, rtl/host not yet committed in this form.

## Cause and fix

The first run of the host port testbench answered every packet with an ERROR
of type 0xA5: the bridge took the sync byte twice. `read_was`, which says that
RD# was low during the cycle that just ended, was loaded from the value going
into RD# for the next cycle, so every byte was counted one edge late. It now
comes from a fabric copy of the value on the pin.

The top-level trial pack then refused the bus registers as I/O flip-flops,
because RD# was read back and the eight data enables had become one flip-flop.
Giving each pin its own enable register was not enough: with the enable as a
register, whichever sense it holds, Yosys and nextpnr leave an inverter between
it and the pad's tristate input, and the pack stops:

    ERROR: Failed to pack flipflop 'b.g_data_pin[7].drive_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

The drive enable now stays a fabric flip-flop, switched a cycle ahead of the
first WR# and a cycle ahead of OE#, which the bridge testbench checks on every
cycle. The data, strobe and flag registers have no fabric load, no reset and no
enable. A wrapper with only host_bridge and the USB pins of
constraints/adamello.lpf (built in /tmp, not part of the repository) then packed
with 13 I/O logic cells and routed usb_clk at 117.3 MHz against 60 MHz (seed 1).

The reference monitor failed 100 MHz out of context at 98.7 MHz (seed 1), and
the top-level trial saw the same path at 95.3 MHz:

    Info: 3.61 ns logic, 6.52 ns routing
    ERROR: Max frequency for clock 'clk_mem': 98.66 MHz (FAIL at 100.00 MHz)

The 48-bit band comparison ran through a carry chain straight into the failure
decision and the clock enables of the power-on registers. The comparisons now
have a tick state of their own (TICK_COMPARE), and the unit makes 123 to 124 MHz.

The full-size reference monitor testbench found two faults of the design. A
reference that failed on the δ band kept its windows, so it was qualified again
after 0.16 s with 0.017 ppm of error from the bad period. Every failure now
restarts the windows. A reference 3% off kept a plausible edge count, and its
out-of-range ticks only restarted the windows without ever failing it. Such a
tick is now sign 3 and is detected within two ticks. The first runs of that
testbench also showed δ errors of 0.03 to 0.06 ppm, which came from the
testbench: edge times near 10^12 ps summed in double precision drift by a part
in 10^8. The sums now carry their rounding along.

## Results

| Check | Result |
|---|---|
| lint-host: Verilator -Wall, Icarus, read_slang, five units | clean |
| host_port_tb (bridge model with random RXF# gaps and TXE# stalls) | PASS, 152 packets decoded by tools/host_protocol.py with 0 CRC errors |
| reg_hub_tb (accesses straight into the hub, 3,000 with random resets of each domain) | PASS, 2,396 done, 505 status 1, 99 unanswered across a clk_usb reset, no wrong data |
| flash_updater_tb (SPI NOR model, fallback and update image) | PASS, boot sector read back by tools/host_flash.py |
| host_xcheck_tb (Icarus, four-state, 200 cycles after reset) | PASS |
| ref_monitor_tb, full size, 18 s simulated | PASS, six faults, figures in the reference monitor section |
| host tools self-tests | PASS |
| host-coverage, lines of rtl/host hit by the four testbenches (reference monitor in its short run), after the area changes | 1,481 of 1,505, 98.4% |

Out of context before the area changes below:

| Unit | Seed 1 | Seed 2 | Seed 3 (MHz, clk_mem unless named) |
|---|---|---|---|
| ref_monitor before TICK_COMPARE | 98.7 | - | - |
| ref_monitor | 124.2 | 123.1 | 124.5 |
| flash_updater | 131.1 | 125.5 | 137.5 |
| reg_hub, clk_mem / usb_clk | 173.1 / 226.5 | 171.6 / 206.3 | 175.8 / 234.3 |
| reg_hub_core, clk_core | 476.9 | 468.2 | 422.5 |

## Area

A first synthesis gave about 6,150 LUT equivalents, 2.6 times the estimate, so
we took out what the behaviour does not need. The flash updater checks each boot
record byte by byte instead of holding all 16 bytes, uses one CRC-32 step for
the scan, VERIFY and record writes, selects record bytes through one index, and
keeps its page buffer in a block RAM (a byte now starts two cycles after the one
before it). The bridge and hub counters are 16 bits, the bridge reads a live
record straight from the head of its queue, and the reference monitor compares
its short window in sixteenths of a half cycle and runs its three long-window
comparisons through one subtractor over three cycles. Every testbench above
was run again after the change, the full reference monitor run included.

| Unit | LUT equivalents before | after | Flip-flops before | after | Block RAMs after |
|---|---|---|---|---|---|
| host_bridge | 1,737 | 1,567 | 1,047 | 791 | 2 |
| reg_hub | 596 | 471 | 637 | 573 | 1 |
| reg_hub_core | 41 | 41 | 93 | 93 | 0 |
| ref_monitor | 1,745 | 1,453 | 627 | 629 | 1 |
| flash_updater | 2,028 | 1,615 | 749 | 707 | 1 |
| total | 6,147 | 5,147 | 3,153 | 2,793 | 5 |

The total stays about 2,700 LUTs above the 2,400 of the estimate, which is a miss.

After the change the out-of-context runs gave:

| Unit | Seed 1 | Seed 2 | Seed 3 (MHz) |
|---|---|---|---|
| ref_monitor | 123.6 | 121.4 | 117.8 |
| flash_updater | 106.2 | 111.8 | 111.9 |
| reg_hub, clk_mem | 187.2 | 199.6 | 190.7 |

The flash updater lost about 20 MHz with the block RAM and now has the least
margin of the units, a chain of about ten LUTs from its step register.

Each check was seen to fail on a planted fault: the bridge testbench on the
`read_was` fault above, the flash testbench with the attempt mark ignored at
power-up ("restart with the attempt mark set"), the four-state check with the
power-on value of the DCSC select removed, the hub testbench with the answer of
an abandoned access let through ("read 1005 gave 50000006"), and the boot
sector check on a damaged record.

## Not checked

The lines left uncovered are default branches of the state machines, the
flash-busy time-out (2^28 cycles), and a hub access to 0x8000 and above, which
the bridge never sends.

host_bridge was not placed out of context, because its tristates and I/O
registers need pads; it was only placed in the pad wrapper above. The USB bus
and flash timing budgets rest on assumed device figures and no tool checked
them. The routed delays of the crossings were not read yet, since that needs the
whole design. PROGRAMN reconfiguration and the PLL behaviour cannot be
simulated.

## Second area pass

The five host units packed into 5,669 COMB cells at commit 2f81ef4 and the
budget asks for 4,000. We now count the packed figure of each unit alone with
the new `make host-area` (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5
`--pack-only`). The units stand at 4,672, 18% less. The target is not met.

| Unit | COMB before | after | LUT4 | CCU2C | DPR16X4 | FF before | after |
|---|---|---|---|---|---|---|---|
| host_bridge | 1,713 | 1,467 | 1,189 → 1,021 | 185 → 154 | 4 | 791 | 745 |
| reg_hub | 653 | 605 | 293 → 245 | 53 | 36 | 573 | 573 |
| reg_hub_core | 43 | 43 | 41 | 0 | 0 | 93 | 93 |
| ref_monitor | 1,587 | 1,230 | 849 → 684 | 302 → 216 | 0 | 629 | 581 |
| flash_updater | 1,673 | 1,327 | 1,391 → 1,137 | 112 → 72 | 0 | 707 | 611 |
| total | 5,669 | 4,672 | 3,763 → 3,128 | 652 → 495 | 40 | 2,793 | 2,603 |

What changed:

- Reference monitor. The 32-bit cycle stamp, the stored stamp and three
  subtractors gave way to one cycle count that restarts at each tick, offset by
  TICK_LOW / 2, so one small adder gives the interval less TICK_LOW. The band of
  the short window became one unsigned range, and each bound of the long window
  is checked through the sign of one sum instead of a negated bound and a compare.
  The division now takes a negative difference with an offset of 5 × 2^38, which
  leaves δ in the low 32 quotient bits, so the 24-bit magnitude and the 32-bit
  negation are gone. A Python model of the old and new division agreed on
  300,017 differences, all edges of the saturation included.
- Flash updater. A transaction is one of eleven kinds, and its opcode, address
  bytes, length and data mode follow from the kind. A down-count replaces the
  23-bit length compare. The boot record bytes come from their fields and the
  CRC register, not from a 128-bit copy. The PROGRAM checks use the start address
  alone, because a PROGRAM of 1 to 256 bytes never leaves its page.
- Host bridge. Length and byte index are 9 bits. TX_OFFLOAD and both packet
  sequence numbers are the low bits of the packet counts, because a packet once
  started is always finished. The write data of an access is an AND-OR of its
  sources, and local addresses past 0x000A read zero through the clear of the
  read data register.
- All units. A register that its own state machine restarts before every use
  (the CRCs, byte and word positions, the poll timer, operation counts) lost its
  asynchronous reset, so the restart goes into the flip-flop's synchronous reset
  input instead of a LUT. The read registers on the memory-side bus, the hub's
  read data toward the bridge and the window sums of the reference monitor clear
  the same way with the domain reset as one clear term. This step alone gave
  about 350 cells.

The PROGRAM check had a fault. The end address was formed in 24 bits, so a
PROGRAM that ended exactly at the top of the flash (start in 0xFFFF00 to
0xFFFFFF) wrapped to zero and passed as inside the slot. It is now refused with
result 2. No testbench has this case yet.

## Cause and fix, second pass

The first version of the read registers had no reset at all. `make tb-mem-host`
then timed out in its flash test after 15 minutes:

    50006360000 FAIL: flash updater busy for 50 ms
    host_system_tb FAIL time-out

The system bench holds the image that is not loaded in reset on the shared
read bus, and that image kept answering with busy set. The clear now also takes
rst_mem_n, so a unit in reset drives zero from its first clock edge. Verilator
flags a reset used as data (SYNCASYNCNET). The domain resets are released in
step with their clocks, so the warning is waived at those registers. The hub's
read data toward the bridge first had no clear in reset either, and the
four-state check failed on it (`unknown read data`), so it takes rst_usb_n the
same way.

The flash updater lost timing out of context, 92.8 to 100.0 MHz against 106.2
to 111.9 before. The record byte select sat in front of the CRC-32 network, about
twelve LUTs from the step register to crc_value. The record byte now reaches
the CRC through a register loaded one byte ahead, and the data mode is a
register beside the kind.

Several attempts were dropped. Writing payload bytes straight into their byte
lanes made Yosys split the payload buffer into 9 DP16KD. Clearing the ring
output register for entries outside their window, restarting the flash byte
positions without a reset, narrowing the read selects of the reference monitor
and the flash updater, and FSM encoding `none` saved nothing. Comparing the
scanned CRC by byte select grew the flash updater by 110 cells. Packed counts
move by tens of cells with small changes, so every step was measured.

## Checks of the second pass

| Check | Result |
|---|---|
| lint-host, five units in Verilator -Wall, Icarus and read_slang | clean |
| test-host (port, hub, flash, four-state check, host tools) | PASS, port capture and log identical to the old RTL |
| test-host-reference, full size, 18 s | PASS, detections 0.280 µs, 5.305 µs, 3.460 µs, 0.070 µs, 25.82 ms, 1.205 ms, the same as the old RTL |
| tb-mem-host (protocol, resets, flash) | PASS, protocol and resets logs identical to the old RTL |
| host-area | 4,672 COMB, fails on a pack log without its cell lines (tried) |

Beside the benches, the changed reference monitor and flash updater ran side by
side with the old RTL in a wrapper that drove both from the same bench, read every
register of the unit on every idle cycle and compared every output on every
cycle after reset. The reference monitor's full 18 s run and the flash updater's
unit and system benches gave no mismatch. A planted difference in one register
gave mismatches in the first cycles. With random initial values (Verilator
`--x-initial unique`, seeds 1 to 3) the flash updater and the port bench still
matched the old RTL, capture and log alike. The wrapper is not in the
repository. With random initial values the reference monitor bench reports false
failures in the old and the new RTL alike, which we did not look into.

Out of context on grade 8 at 100 MHz (`make host-ooc` targets, seeds 1 to 3):

| Unit | Seed 1 | Seed 2 | Seed 3 (MHz) | Before |
|---|---|---|---|---|
| ref_monitor, clk_mem | 135.8 | 132.3 | 135.4 | 123.6 / 121.4 / 117.8 |
| flash_updater, clk_mem | 113.2 | 112.1 | 113.8 | 106.2 / 111.8 / 111.9 |
| reg_hub, clk_mem | 193.7 | 196.0 | 194.6 | 187.2 / 199.6 / 190.7 |
| reg_hub, usb_clk | 229.4 | 205.9 | 211.1 | 226.5 / 206.3 / 234.3 |

The reference monitor reaches the 133 MHz margin on two seeds of three, the
flash updater on none. The host bridge, with its tristate data pins opened into
separate ports in a build-only copy, placed at 120.4 and 122.9 MHz against 123.0
and 124.2 MHz before (seeds 1 and 2, usb_clk, target 80 MHz). reg_hub_core did not change
and was not placed again. Line coverage by the unit benches (`make
host-coverage`, reference monitor in its short run) is 1,443 of 1,468 lines of
rtl/host, 98.3%.
