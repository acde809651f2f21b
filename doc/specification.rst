Recorder image specification
============================

The image records four GNSS bands from two dual 8-bit ADCs as 4-bit samples at
40 Msps and, beside the recording, tracks up to 48 satellites to judge what is
being recorded. Every sample and every record carries a 48-bit tag, the count of
the encode edge at which its sample was taken, so bands, records and replays
line up to the sample.

The image has three clocks. clk_core (80 MHz, constrained at 90 MHz) runs
everything that touches samples: capture, AGC, requantizer, sample counter, the
24 tracking lanes, 4 acquisition searchers, the loop engine and the quality
monitor. clk_mem (100 MHz, from the TCXO) runs the framer, the SDRAM ring, both
eMMC controllers, the reference monitor and the register hub. clk_usb (60 MHz)
is the clock of the USB FIFO bridge and runs the host bridge. The sample rate is
a clock enable inside clk_core, so a switch between the external reference and
the TCXO moves the sample clock by a few ppm but never drops or repeats a
sample.

The sections below are the working specification. The reasoning behind the
architecture and its review are in the design review document, and the ports
and registers as seen from outside are in the interface specification.

.. include:: spec/clocks.rst
.. include:: spec/sample_path.rst
.. include:: spec/formats.rst
.. include:: spec/lanes.rst
.. include:: spec/corr_bank.rst
.. include:: spec/searcher.rst
.. include:: spec/loop_engine.rst
.. include:: spec/sequencer.rst
.. include:: spec/quality.rst
.. include:: spec/reference_monitor.rst
.. include:: spec/recording.rst
.. include:: spec/emmc.rst
.. include:: spec/host.rst
.. include:: spec/budgets.rst
.. include:: spec/model.rst
