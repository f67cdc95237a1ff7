Rate and window buffers stay upright
====================================

The floorplan first turned the two rate buffers and the window buffer by
90 degrees (R270), so that each buffer's write port faced west and its read
port east. We tried it on a stand-in top with the nine macros and a few
hundred flops, at 42% utilization so that the south row fit.

The grid could not reach the turned macros. The kit's macro has its supply
ring on met4 along its left and right faces only (met3 on the other two).
Turned, those met4 sides run east to west, parallel to the met5 straps, and
nothing crosses them::

    [WARNING PDN-0232] The grid "macro_turned - g_decoder\[0\].u_rate_buffer.u_macro" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

Straps of the macro grid laid exactly over the met4 sides were dropped as
unconnected. Joining the macro's met3 sides to met5 instead built a grid that
passed the connectivity check, but 66 of its 67 met3-to-met4 vias land inside
the macro's met4 obstruction, which would short to the array's own wiring.

All nine macros are therefore R0 or MX. The two rate buffers are stacked at
the west end of the middle band, decoder 0's above decoder 1's, and the
window buffer lies at the east end. Each still writes on its west face and
reads on its east face, and decoder 1's buffer is mirrored so that its read
port also faces south toward its core. The grid then joins every macro.

.. list-table::
   :header-rows: 1

   * - layout
     - grid
     - VPWR and VGND
   * - rate and window buffers R270
     - fails (PDN-0233)
     - three macros cut off
   * - same, met3 sides joined to met5
     - builds
     - connected, 66 vias inside the macro obstruction
   * - all macros R0 or MX
     - builds
     - connected

Not checked yet: routing through the channel between the stacked rate
buffers, which carries both buffers' write ports.
