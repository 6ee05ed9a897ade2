r08: repair buffers ahead of the clamps
=======================================

The clamp structure probe of the netlist simulations traces every output bit
of tiles 4 to 7 to its clamp gate in the final top netlist. On the r06 top it
failed:

.. code-block:: text

   CLAMPS FAIL every output bit is clamped by its tile's enable: 2 exceptions
     u_tile6.up_weight[87] reaches NAND2x1_ASAP7_75t_L remap15892 pin A with no clamp
   CLAMPS FAIL no cell sits between a tile output and its clamp: 75 exceptions
     u_tile4.up_valid[15] passes load_slew9704 before u_clamp_up4._123_

On the r05 top the second figure was 305. Slew repair, setup repair and hold
repair had put always-on buffers on the nets between the switched tiles' pins
and their clamps, and setup repair had remapped two clamp gates into other
logic. A four-state simulation cannot see either, because an unknown that
passes a buffer is still clamped, and the clamp simulation passed throughout.

The placement stage now holds the 1,136 nets out of tiles 4 to 7 and the
1,216 clamp cells with ``set_dont_touch`` before any repair.

.. list-table::
   :header-rows: 1

   * -
     - r06
     - r08
   * - output bits with no clamp found
     - 2
     - 0
   * - output bits that pass a buffer before the clamp
     - 75
     - 54
   * - flow setup slack, func, SS
     - +8.4 ps
     - -5 ps
   * - tile-to-center skew, SS
     - 13.3 ps
     - within 30 ps

The 54 remaining bits pass a ``rebuffer`` cell that setup repair inserts at
placement on a net that is held, so the router's repair does not keep to the
hold for this kind of move. This stays open. The flow's own setup report
ends at -5 ps; sign-off's figure is in the top's sign-off record.
