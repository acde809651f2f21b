Pin and bank plan
=================

The image uses 155 of the 259 user balls of the LFE5U-85F in CABGA554, and every
bank runs at 3.3 V with LVCMOS33. The ADCs and the front end sit on the left
edge, the SDRAM on the right, the eMMC devices and the USB bridge on the top, so
the sample inputs are away from the memory and storage buses and their edges.
The ball of every port bit is in the pin table of the interface documents, and
the LPF holds the same assignment.

Banks
-----

====  ============  ====  =========  ==================================================
Bank  Edge          Used  Available  Interfaces
====  ============  ====  =========  ==================================================
7     left, upper   29    32         ADC A, VGA outputs and enable, PPS_IN, REF_OUT, REF_IN
6     left, lower   22    48         ADC B, TCXO_IN
2     right, upper  21    32         SDRAM clock, command, bank and address
3     right, lower  36    48         SDRAM data and byte masks
0     top, left     15    32         USB FIFO bridge
1     top, right    22    40         eMMC 0 and eMMC 1
4     bottom right  5     14         status LEDs, PROGRAMN pull
8     bottom left   5     13         configuration flash
====  ============  ====  =========  ==================================================

Bank 7 is the fullest. It holds ADC A with everything that runs with it, and
one further ball there is kept free as the partner of REF_IN.

Clock inputs
------------

=======  ====  ====  =============  ===========================================
Port     Ball  Bank  Ball function  Why
=======  ====  ====  =============  ===========================================
ref_in   C2    7     ULC_GPLL0T_IN  dedicated input of the upper-left PLL
tcxo_in  W2    6     LLC_GPLL0T_IN  dedicated input of the lower-left PLL
usb_clk  A12   0     PCLKT0_0       primary clock input, straight to a global
=======  ====  ====  =============  ===========================================

The complement ball of each clock pin pair (C1, W3 and A13) is left unused, so
no data line toggles right beside a clock input. PLL_M takes the TCXO from W2
through general routing, because each dedicated input reaches one PLL only.

Outputs that carry clocks leave I/O registers: the four ADC encode clocks and
REF_OUT toggle in output registers on clk_core, and the SDRAM and eMMC clocks
come from ODDRX1F cells on clk_mem. The SDRAM clock then passes 18 steps of the
output delay of its I/O cell. None of them needs a clock-capable ball.

Configuration pins
------------------

The flash updater reaches the configuration flash after configuration through
the dual-purpose SPI balls of bank 8: chip select on SN/CSN (AB2), data to the
flash on D0/MOSI (AE2), data from the flash on D1/MISO (AD2), and D2 (AF2) and
D3 (AE1) held high as write protect and hold. The SPI clock has no ball of its
own. It leaves through the USRMCLK primitive onto the configuration clock pin.
The LPF sets ``CONFIG_IOVOLTAGE=3.3`` to match the bank voltage.

PROGRAMN itself is a configuration pin, so a user ball in bank 4 is wired to it
on the board. The flash updater drives that ball low to start a reconfiguration
and high otherwise.

I/O settings
------------

Every ball is LVCMOS33. Outputs that switch at 40 MHz or more (encode clocks,
REF_OUT, SDRAM, eMMC, USB strobes and data) use the fast slew rate, and the
eMMC command and data lines have the pull-up that the bus needs while no side
drives it. Inputs have no extra setting.

Registers marked ``syn_useioff`` are placed in the I/O cells, so their timing
does not depend on placement:

=========  ==================================================================
Interface  Registers in the I/O cells
=========  ==================================================================
ADC        data and over-range inputs, encode and mode outputs
front end  VGA outputs and enable, REF_OUT, the first PPS flop
SDRAM      RAS#, CAS#, WE#, bank, address and mask outputs, data outputs and
           inputs
eMMC       CMD and DAT outputs, IDDRX1F on every input
USB        RD#, WR#, OE#, RXF# and TXE#, data outputs and inputs
=========  ==================================================================

The drive enables of the bidirectional buses stay in the fabric, because the
toolchain puts an inverter between an enable register and the pad's tristate
input. CKE and CS# of the SDRAM are constants (CS# is held low).

The USB inputs (``usb_data``, ``usb_rxf_n`` and ``usb_txe_n``) pass a fixed
delay of 64 steps in their I/O cells before the register, and the SDRAM clock
output passes 18 steps. The host and recording sections give the budgets that
need them.

How the files are made
----------------------

The plan itself is ``constraints/pinplan.csv``, one row per port with its
interface, allowed banks, clock requirement, fixed balls and I/O attributes,
and ``constraints/clocks.csv`` gives the clock constraints. ``make pins`` runs
``tools/pins_assign.py``, which reads the Trellis database, places the fixed
balls, keeps the clock partners free and gives each interface the free balls of
its banks nearest to its first fixed ball. It writes ``constraints/adamello.lpf``
and the pin table, and both say in their first line that they are generated.

``make pins-check`` runs ``tools/pins_check.py`` on the LPF. It fails when a
top-level port bit has no ball or no LVCMOS33 standard, when a constrained name
is not a port bit, when a ball is used twice or is not in the package, when a
ball is outside its interface's banks in the plan or off its interface's edge
in the bank table above (which the check holds apart from the plan file), when a
clock port is not on a PLL input or PCLK ball, or when a clock constraint differs
from the clock plan. Before that it runs ``pins-check-fail``, which breaks five
copies of the LPF (a missing standard, the USB clock on a plain ball, an ADC bit
in bank 4, a ball used twice and clk_core constrained at 80 MHz) and one of the
plan (SDRAM data allowed into bank 6 and placed there), and fails unless the
check rejects every one.

Floorplan
---------

The die is 126 tiles wide and 95 high in nextpnr's grid, with y = 0 at the top
edge that carries the eMMC and USB balls. Block RAMs lie in rows 22, 46, 70 and
82 and multipliers in rows 10, 34 and 58, 52 sites to a row. The pre-place
script ``flow/floorplan/anchor_lanes.py`` fixes the two block RAMs and the two
multipliers of every lane, and the placer puts everything else. The lanes hold
about 54% of the logic, so fixing their hard blocks sets where the bulk of the
design goes, next to the ADC balls on the left edge and clear of the memory
edge on the right.

The lanes form a grid of 6 columns of 14 tiles by 4 rows in x 1 to 84 and y 0
to 69. Each branch of six lanes, which shares a sample tree branch and a
command branch, takes a block of 3 columns by 2 rows, and the collection chain
runs through the blocks in order, so that it ends at the top of the fourth
block, next to the right half of the die where the loop engine is placed.

====  ========  ==============  =================  ====================
Row   y         Multiplier row  Block RAM row      Lanes
====  ========  ==============  =================  ====================
0     0-17      10              22                 0-2, 19, 20, 23
1     17-35     34              22                 3-5, 18, 21, 22
2     35-52     34              46                 6, 9, 10, 13, 14, 17
3     52-69     58              70                 7, 8, 11, 12, 15, 16
====  ========  ==============  =================  ====================

Each lane takes the free sites of its rows nearest the centre of its column.
The script fails if a lane does not have exactly two block RAMs and two
multipliers, so a renamed cell cannot drop out of the floorplan unnoticed.
