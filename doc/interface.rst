Interface specification
=======================

This document gives everything the image shows to the outside: its pins, the
host packet protocol, the registers and the recording format. It is meant to be
complete enough to verify the image from, and wherever two requests can meet on
one address or resource it states the outcome, or that the order is free.

.. include:: interface/pins.rst
.. include:: interface/host.rst
.. include:: interface/registers.rst
.. include:: interface/recording.rst
.. include:: interface/collisions.rst
