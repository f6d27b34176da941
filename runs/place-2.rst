place-2: tap-index copies
=========================

Run place-1 had its worst setup path from ``lanes[0].u_lane/tap_index[0]`` through five
buffers into the 48 coefficient multiplexers. Commit ``c035147`` gives each group of 12
multiplexers its own copy of the index (``tap_copies[g].u_tap_select``), and makes every
clock-gate enable flop of the lane and the IDFT an instance of ``pucch_keep_reg``, so that
hierarchical synthesis can no longer merge it into the valid flag that it copies.

Detailed placement reported::

   worst slack max 31.28
   tns max 0.00
   worst slack min -0.32
   Design area 22981 um^2 54% utilization.

The worst path now starts at ``lanes[0].u_lane/support_cell``, the cell select of the
same multiplexers, through five buffers (about 410 ps). It is met, and it is the next
register to copy if the clock tree takes the margin.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS at SS (ps, ideal clocks)
     - +14.1
     - +31.3
   * - worst start point
     - ``tap_index[0]``
     - ``support_cell``
   * - design area (um2), utilization
     - 22,824, 54%
     - 22,981, 54%

Hold with ideal clocks (-0.3 ps) is not a figure of merit before the tree.
