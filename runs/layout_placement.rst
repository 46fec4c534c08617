Layout: setup repair at placement
=================================

Runs layout-01 and layout-02 placed a netlist synthesized from the RTL of the
time (48,948 cells, 8,190 registers), with the scan flops swapped in and the
16 chains stitched. The core was 203.1 x 156.3 um.

Without repair after global placement, the worst path was an 8x8 multiply of
a lane, 23 cells deep, from the feature register to the product register::

   Startpoint: g_group[5].u_group.g_lane[2].u_lane.feature[1]$_DFF_P_
   Endpoint: g_group[5].u_group.g_lane[2].u_lane.product[13]$_DFF_P_
      -42.23  870.77   library setup time
                -64.83   slack (VIOLATED)

The multiply is a ripple of full adders, so sizing and Vt swaps reach it. We
added a setup repair after the design-rule repair and before legalization.

=========================  =========  =========
Figure                     layout-01  layout-02
=========================  =========  =========
Setup WNS (ps)             -64.8      -21.5
Setup TNS (ps)             -1806.5    -192.7
Worst path                 lane       lane
=========================  =========  =========

The remaining paths (lane multiply, reducer sum, sample-in port to
``sample_in_ready``, requantizer product) were passed to the RTL owners. Hold
was judged on ideal clocks only.
