Register map
------------

Register addresses count 32-bit words. The host reaches every register through
WRITE and READ packets. Addresses below 0x4000 are served in clk_mem, addresses
from 0x4000 to 0x7FFF cross into clk_core, and addresses from 0x8000 up are
refused with the status that the host port gives for them. Each unit's table is
kept once, in the section named below, with access, reset value and domain.

================  ==========  =============================================
Range             Domain      Unit and table
================  ==========  =============================================
0x0000-0x00FF     clk_usb     host bridge (host port, registers)
0x0100-0x01FF     clk_mem     register hub, live records, domain resets
0x0200-0x02FF     clk_mem     reference monitor (reference monitor section)
0x0300-0x04FF     clk_mem     flash updater and its buffer (host port)
0x1000-0x10FF     clk_mem     recording, ring and SDRAM (recording format)
0x2000-0x20FF     clk_mem     eMMC controller 0 (eMMC section)
0x2100-0x21FF     clk_mem     eMMC controller 1 (eMMC section)
0x4000-0x40FF     clk_core    capture, AGC, requantizer, PPS latch
                              (sample path section)
0x5000-0x5BFF     clk_core    channel table, 64 words for each of 48
                              channels (sequencer section)
0x6000-0x60FF     clk_core    searchers (searcher section)
0x6100-0x61FF     clk_core    loop engine (loop engine section)
0x7000-0x70FF     clk_core    quality monitor (quality monitor section)
================  ==========  =============================================

Inside a range, an address that no register decodes reads as zero and ignores
writes. An access to a domain in reset is answered with the "in reset" status
and has no effect.
