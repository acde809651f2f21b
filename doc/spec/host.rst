Host port
=========

The host reaches the image through a USB FIFO bridge of the FT232H class in
synchronous 245 FIFO mode. The host bridge runs on the bridge's own 60 MHz clock
(``usb_clk``), moves bytes over the 8-bit bus, checks and decodes packets, and
sends responses, live records and offload data back. Register accesses leave
clk_usb through the register hub, which drives the memory-side register bus in
clk_mem and, through a second handshake, the core register bus in clk_core. The
flash updater in clk_mem writes update images to the configuration flash and
decides at power-up whether an update may run.

The host port never holds up the recording. Live records are taken only when
there is room for them, and a record that finds no room is dropped and counted
on both sides of the live port. Offload data flows only while the image is not
recording.

Ports
-----

Vectors of several copies follow the common rule, copy ``i`` in bits
``[i*W +: W]``. A valid/ready pair transfers on a cycle where both are high.

host_bridge (clk_usb)
~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  =============================================
Port               Dir    Width  Meaning
=================  =====  =====  =============================================
usb_clk            in     1      60 MHz from the bridge, clock of the module
rst_usb_n          in     1      clk_usb reset, asserted asynchronously
usb_data           inout  8      FIFO data bus
usb_rxf_n          in     1      bridge has a byte for us
usb_txe_n          in     1      bridge can take a byte
usb_rd_n           out    1      read strobe
usb_wr_n           out    1      write strobe
usb_oe_n           out    1      bridge drives the data bus while low
usb_siwu_n         out    1      held high
hreq_valid         out    1      register request to the hub
hreq_ready         in     1      hub can take a request
hreq_we            out    1      1 write, 0 read
hreq_addr          out    16     word address
hreq_wdata         out    32     write data
hrsp_valid         in     1      one-cycle pulse, the request has finished
hrsp_status        in     2      0 done, 1 domain in reset, 2 unmapped
hrsp_rdata         in     32     read data, zero unless the status is 0
mem_side_ready     in     1      the clk_mem side of the hub is out of reset
live_u_valid       in     1      live record from the hub, valid/ready
live_u_data        in     144    record in bits 127:0, drop count in 143:128
live_u_ready       out    1
off_u_valid        in     1      offload word from the hub, valid/ready
off_u_data         in     32     byte 0 in bits 7:0
off_u_ready        out    1
off_u_count        in     10     words waiting in the offload queue
=================  =====  =====  =============================================

reg_hub (clk_usb and clk_mem)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==============================================
Port              Dir    Width  Meaning
================  =====  =====  ==============================================
usb_clk           in     1      clk_usb
rst_usb_n         in     1
clk_mem           in     1      100 MHz
rst_mem_n         in     1
rst_core_n        in     1      only for the crossing reset toward clk_core
hreq_*, hrsp_*    both          clk_usb side, as at host_bridge
mem_side_ready    out    1      clk_usb side, as at host_bridge
live_u_*          out           clk_usb side, as at host_bridge
off_u_*           out           clk_usb side, as at host_bridge
mreg_req          out    1      memory-side register bus, one-cycle request
mreg_we           out    1
mreg_addr         out    16
mreg_wdata        out    32
mreg_rdata        in     32     OR of every clk_mem unit, one cycle latency
creq_toggle       out    1      request toggle toward reg_hub_core
creq_we           out    1      held from the toggle until the acknowledge
creq_addr         out    16
creq_wdata        out    32
cack_toggle       in     1      acknowledge toggle from reg_hub_core
cack_rdata        in     32     held from the acknowledge until the next toggle
live_valid        in     1      live records from the recording unit
live_data         in     128    16-byte record, byte 0 in bits 7:0
live_ready        out    1      high whenever live output is enabled and the
                                queue has room, never waits for the host
off_valid         in     1      offload words from the recording unit, whole
                                512-byte blocks of 128 words
off_data          in     32
off_ready         out    1      low while ``recording`` is high
recording         in     1      the recording unit is recording
rst_req_core      out    1      one-cycle request to reset clk_core alone
rst_req_mem       out    1      one-cycle request to reset clk_mem alone
rst_req_usb       out    1      one-cycle request to reset clk_usb alone
================  =====  =====  ==============================================

reg_hub_core (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==============================================
Port              Dir    Width  Meaning
================  =====  =====  ==============================================
clk_core          in     1
rst_core_n        in     1
rst_mem_n         in     1      only for the crossing reset toward clk_mem
creq_toggle       in     1      from reg_hub
creq_we           in     1
creq_addr         in     16
creq_wdata        in     32
cack_toggle       out    1      to reg_hub
cack_rdata        out    32
creg_req          out    1      core register bus, one-cycle request
creg_we           out    1
creg_addr         out    16
creg_wdata        out    32
creg_rdata        in     32     OR of every core unit, sampled two cycles after
                                the request
================  =====  =====  ==============================================

flash_updater (clk_mem)
~~~~~~~~~~~~~~~~~~~~~~~

The build parameter ``IS_FALLBACK`` (1 in the image at address 0, 0 in an
update image) is the only difference between the two images.

================  =====  =====  ==============================================
Port              Dir    Width  Meaning
================  =====  =====  ==============================================
clk_mem           in     1
rst_mem_n         in     1
por_n             in     1      power-on reset, guards the boot decision
flash_sck         out    1      SPI clock for the testbench; in synthesis it
                                leaves through USRMCLK inside the unit
flash_cs_n        out    1      configuration pin SN
flash_mosi        out    1      configuration pin MOSI (D0)
flash_miso        in     1      configuration pin MISO (D1)
programn_n        out    1      user pin wired to PROGRAMN, low pulse
mreg_req          in     1      memory-side register bus
mreg_we           in     1
mreg_addr         in     16     decodes 0x0300-0x03FF and 0x0400-0x043F
mreg_wdata        in     32
mreg_rdata        out    32     registered, zero when not addressed
================  =====  =====  ==============================================
