# Trial pack and route of the pad-facing units

Run on the working tree before the first commit of rtl/top. The recording path
was not yet written and the correlator units do not fit the device yet, so this
run used a netlist made in the build tree only: `adamello_top` with the
correlator bank, searchers, loop engine, quality monitor and recording unit
taken out and their outputs tied. Everything with pins stayed: the capture
stage, both eMMC controllers, the host bridge, register hub, reference monitor,
flash updater, the three PLLs, the DCSC and the resets. The netlist is not part
of the repository. Synthesis was `flow/synth.tcl`, then nextpnr-ecp5 `--85k
--package CABGA554 --speed 8 --lpf constraints/adamello.lpf`, first
`--pack-only`, then one seed with `--placer static --seed 1`, and
`tools/pnr_report.py` on the result.

## Packing: cause and fix

The first packs stopped at "Failed to pack flipflop ... with 'syn_useioff' set
into IOLOGIC" three times:

    ERROR: Failed to pack flipflop 'host.rd_n_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
    ERROR: Failed to pack flipflop 'host.data_oe_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
    ERROR: Failed to pack flipflop 'capture.g_encode[0].enc_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

Yosys merges flip-flops that have the same input, so the four encode clock
registers became one flip-flop driving four pads, and the eMMC per-pin enables
became one as well. A `keep` on the variable does not reach the flip-flop
through yosys-slang. `flow/synth.tcl` now sets `keep` on every flip-flop that
drives a `syn_useioff` wire, and the capture stage gives each encode pin its
own register. After that the capture and eMMC registers pack. The two host
registers fail for other reasons (one also feeds fabric logic, the other
reaches the tristate input through an inverter), which the host bridge then fixed.
With `syn_useioff` removed from the host registers in the trial netlist only,
the pack passed with 66 I/O registers, the PLLs at EHXPLL_UL (PLL_R), EHXPLL_LL
(PLL_T) and EHXPLL_LR (PLL_M), one DCSC, and globals for clk_core, clk_mem and
usb_clk.

## Route, seed 1

    Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 106.07 MHz (PASS at 60.00 MHz)
    ERROR: Max frequency for clock               '$glbnet$clk_mem': 95.32 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock                      'clk_core': 133.03 MHz (PASS at 90.00 MHz)

| Clock | Constraint (MHz) | Achieved (MHz) |
|---|---|---|
| clk_core | 90 | 133.0 |
| clk_mem | 100 | 95.3, failed |
| usb_clk | 60 | 106.1 |

The clk_mem path (10.49 ns) runs from a counter compare in the reference
monitor through its failure-sign logic, and was fixed there later (runs/host_units.md). Crossings found
by `tools/pnr_report.py`, all under the 10 ns bound:

| From | To | Endpoints | Longest (ns) |
|---|---|---|---|
| clk_core | clk_mem | 35 | 6.71 |
| clk_mem | clk_core | 94 | 3.69 |
| clk_mem | usb_clk | 35 | 4.05 |
| usb_clk | clk_mem | 190 | 5.92 |

Utilization of the trial (seed 1 report): 14,039 TRELLIS_COMB, 6,746
TRELLIS_FF, 3 DP16KD, 4 MULT18X18D, 46 IOLOGIC and 20 SIOLOGIC, 155 TRELLIS_IO,
3 EHXPLLL, 1 DCSC, 4 DCCA and the USRMCLK.

## Not checked

This is not the image: five units were left out, so neither the utilization nor
the clk_core figure says anything about the full design, and the over-range
inputs were optimized away with the quality monitor that reads them. Hold was
only estimated by the report script. No bitstream was made.
