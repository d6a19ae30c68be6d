Clock gates on the LRN's tree
=============================

The LRN has 250 clock gates, most of them in the extractor and on the snoop and notification port registers, against 64 in a WAY. The first LRN clock tree joined every gate directly to the net that feeds its nearest leaf buffer, as the WAY's had done. That net then carried over a hundred gates::

   CTS clk slow: 5520 registers, arrival 193.1 to 640.1 ps, mean 307.7 ps
   CTS worst setup -239.4 ps, tns -42083.2 ps, worst hold -328.8 ps

   g_frame[9].u_gate.u_icg  clknet clknet_4_10_0_clk fanout 116 gclk fanout 11
     clk net sinks x 12.2..58.2 um, y 91.0..190.4 um
   488.8  690.8 ^ g_frame[9].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)

Fixes, each tried on the LRN's tree
-----------------------------------

- Gates are grouped by place, at most six within 20 um, and each group gets a ``BUFx8`` of its own, joined to the net that feeds the nearest leaf buffer. At most three such buffers go on one net: a dozen on one net still made every gated flop on it about 100 ps late.
- The gates are upsized for their 55 ps clock slew before the arrivals are balanced, not after. The first order balanced against gates that were still ``ICGx1``.
- Each group's buffer, like each SRAM's, is then moved to the tree net above the leaf buffers that brings one of its flops closest to the registers' mean arrival, and back if the move made it worse. In the LRN the search reaches the whole block (200 um), because the gates by the snoop pins need the upper nets.
- A variant with the tree builder's own handling of the gates (``-balance_levels``, gates left on the tree) was run once, and its hold repair ran out of buffers the same way, so it was dropped.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrival at SS (ps)
     - Setup after repair (ps)
     - Hold repair
   * - gates on the feed nets
     - 193.1 to 640.1
     - -239.4
     - 4,698 buffers, stopped at the buffer limit (RSZ-0060)
   * - gate buffers, moved freely
     - 179.6 to 332.1
     - -141.6
     - met
   * - gate buffers, three to a net, gates sized first
     - see the run table
     - see the run table
     - 6,784 buffers with the limit raised to 40% of the instances

What is still open
------------------

The snoop and notification port registers (``frame_q``, ``nt_data``) stand behind gates and arrive 25 to 60 ps after the mean, so their inputs need several hold buffers each at FF and the sign-off's rule for port registers (within 42 ps of the mean) is at risk. The cure belongs in the tree: gated port registers need their gates fed from the upper tree by design, not by search. It was not done in this pass.
