.. Written by scripts/pin_map.py from the top's final DEF. Run
   make doc/pin_map.rst after a new layout instead of editing this file.

Pin map of mlse_top
===================

``mlse_top`` is 555.984 x 273.510 um with its origin at the southwest corner
of the die. It has 342 signal pins on its edges and 2 supply pins. Positions
are pin centres in um, y on the west and east edges and x on the north and
south edges. A bus whose bits stand side by side in order is one row, and its
last column gives the end at which the lowest bit stands.

West edge
---------

The west edge holds 260 pins on M4 and M6.

=====================  ===  =====  ====  ==================  ==============  ==========
Port                   Dir  Layer  Pins  Span (um)           Pitch (um)      Lowest bit
=====================  ===  =====  ====  ==================  ==============  ==========
``clk``                in   M6     1     3.088
``rst_n``              in   M4     1     4.044
``smp_data[255:128]``  in   M4     128   8.076 to 133.740    0.960 to 1.056  south
``smp_valid``          in   M4     1     136.332
``smp_start``          in   M4     1     136.812
``smp_data[127:0]``    in   M4     128   138.828 to 264.492  0.960 to 1.056  south
=====================  ===  =====  ====  ==================  ==============  ==========

North edge
----------

The north edge holds 45 pins on M5.

===================  ===  =====  ====  ================  ==============  ==========
Port                 Dir  Layer  Pins  Span (um)         Pitch (um)      Lowest bit
===================  ===  =====  ====  ================  ==============  ==========
``reg_clk``          in   M5     1     3.084
``reg_rst_n``        in   M5     1     3.468
``reg_req``          in   M5     1     3.948
``reg_we``           in   M5     1     4.332
``reg_addr[7:0]``    in   M5     8     4.812 to 7.884    0.384 to 0.480  west
``reg_wdata[15:0]``  in   M5     16    8.364 to 14.988   0.384 to 0.480  west
``reg_ack``          out  M5     1     15.468
``reg_rdata[15:0]``  out  M5     16    15.948 to 22.572  0.384 to 0.480  west
===================  ===  =====  ====  ================  ==============  ==========

East edge
---------

The east edge holds 18 pins on M4.

==================  ===  =====  ====  ==================  ==============  ==========
Port                Dir  Layer  Pins  Span (um)           Pitch (um)      Lowest bit
==================  ===  =====  ====  ==================  ==============  ==========
``dec_valid``       out  M4     1     132.780
``dec_start``       out  M4     1     133.164
``dec_data[15:0]``  out  M4     16    133.644 to 140.364  0.384 to 0.480  south
==================  ===  =====  ====  ==================  ==============  ==========

South edge
----------

The south edge holds 19 pins on M5.

=================  ===  =====  ====  ==================  ==============  ==========
Port               Dir  Layer  Pins  Span (um)           Pitch (um)      Lowest bit
=================  ===  =====  ====  ==================  ==============  ==========
``scan_in[7:0]``   in   M5     8     27.852 to 28.620    0.096 to 0.192  west
``scan_en``        in   M5     1     29.676
``scan_in[8]``     in   M5     1     30.156
``scan_out[8:0]``  out  M5     9     536.076 to 544.908  1.056 to 1.152  west
=================  ===  =====  ====  ==================  ==============  ==========

Supply
------

Each supply pin is a set of straps, as below.

===  =====  ======  ==========  ===========  ==================  =================================================================
Net  Layer  Straps  Width (um)  Direction    Span (um)           Place (um)
===  =====  ======  ==========  ===========  ==================  =================================================================
VDD  M9     44      1.600       north-south  y 2.151 to 271.359  11 groups of 4 straps 4.000 apart, centres at x 15.492 + 50.000 k
VSS  M9     44      1.600       north-south  y 2.151 to 271.359  11 groups of 4 straps 4.000 apart, centres at x 40.492 + 50.000 k
===  =====  ======  ==========  ===========  ==================  =================================================================
