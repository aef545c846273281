AHB read path
=============

What ran
--------

The placed runs up to place-5 missed only on ``ahb_hrdata`` (-0.10 to -0.42 ns), where the
data phase drove the pins through an AND-OR of 34 register words. The read word was first
moved into a register loaded with the address phase (6a0afe2), then the clock-tree repair of
the route run showed the counter clear failing instead::

   |   -0.702 |     -258.2 |     -187.7 |    479 | u_ahb_regs/counter\[149\]$_DFFE_PN0P_/D

The address pins arrive at 5.5 ns, and the clear reached every counter's adder and
saturation. Two changes followed (5e8645c, cb84469): the read muxes are steered by the
address bits themselves, and a counter read sets a flag so the clear lands one edge later
with both edges' events kept.

Each version of ``ahb_regs`` alone was then synthesized, placed in a 400 um square with the
AHB budgets (5.5 ns in, 6.0 ns out, 0.30 ns uncertainty, 5% late derate), buffered and
repaired in OpenROAD at ss_100C_1v60. This is an estimate of the slave alone, with short
wires, not a flow figure.

.. list-table::
   :header-rows: 1

   * - Version
     - Worst path
     - Slack (ns)
   * - read word from the address phase, decoded AND-OR
     - ``ahb_hready`` to the read register
     - +0.02
   * - counter clear through the adder
     - ``ahb_hsize`` to a counter
     - -0.02
   * - address-steered muxes, clear one edge late
     - ``ahb_haddr[2]`` to the read register
     - +0.10

What is open
------------

The margin is small. The figure that counts comes from the next full run from synthesis. If
the read register still misses there, the fallback is one wait state on reads, which the
specification would have to state.
