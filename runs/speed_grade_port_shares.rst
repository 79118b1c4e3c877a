Speed grade port shares
=======================

At 709 ps every slice port gave the top's side 60% of the period and the
reset 30%. The speed grade's slice takes its own shares at 666 ps, derived
from flat timing of both routed levels (*kirkby-pme physical plan*, Slice port
shares).

Method
------

``make port-shares-1500`` links the routed top and the routed slice flat, each
slice with the slice's parasitics, under the top's constraints at 666 ps at
the slow corner (``flow/top/port_shares.tcl``). For each of the eight copies
of every slice pin it reads, from the timer's own arrival and required times:

- the mean clock arrival at that slice's registers, midway between early and
  late (11,889 registers a slice);
- for an input, the top's side: the latest arrival at the pin less that mean;
- for an output, the top's side: that mean plus the period, less the setup
  uncertainty, less the time required at the pin;
- the flat setup slack at the pin.

For each pin name it keeps the copy with the slowest top side.
``flow/port_shares.py`` then forms port groups (a bus or a single pin). The top
needs the group's slowest top side; the slice's slowest pin leaves the least
of top side plus flat slack over the group's pins. Where the first fits in the
second, the share is their middle, rounded to 0.01, so each level keeps half
the group's flat slack. Where it does not, the top's slowest pin and the
slice's slowest pin are different bits, and the share leaves the slice's
slowest pin 10 ps, rounded down to 0.01; flat timing covers the rest. Every
other port takes 0.5, chiefly the scan ports, which function leaves unused,
and the unread ``slice_id``.

Both tools were seen to refuse an unread line (a pin line with five fields,
an endpoint line with two): each names the line and exits 1.

Run
---

The first routed pair of speed-grade levels: the slice at 60% for every port
and 30% for the reset, with its clock-gate ECO; the top built against that
slice's views, 140 um register branch line, clock-gate ECOs. 791 slice pin
names had a clk time; 104 pin copies had none (``scan_mode``, ``seq_cmd[14]``,
``seq_cmd[15]`` unread and ``scale_flag`` tied, in every slice; the timer
refuses constant pins):

==================  =========  =====  ========  ==========  =====  =================
group               direction  pins   top side  slice room  share  rule
==================  =========  =====  ========  ==========  =====  =================
``gin_data``        input      256    405.3 ps  427.7 ps    0.63   middle
``gin_valid``       input      1      297.9 ps  386.8 ps    0.51   middle
``pout_data``       output     256    473.4 ps  385.9 ps    0.56   slice keeps 10 ps
``pout_ready``      input      1      357.4 ps  452.9 ps    0.61   middle
``pout_valid``      output     1      452.9 ps  476.5 ps    0.70   middle
``rst_n``           input      1      173.6 ps  227.6 ps    0.30   middle
``seq_clk_en``      input      1      239.6 ps  493.5 ps    0.55   middle
``seq_cmd``         input      14     390.0 ps  461.3 ps    0.64   middle
``seq_cmd_valid``   input      1      321.3 ps  424.6 ps    0.56   middle
``seq_done``        output     1      373.1 ps  468.8 ps    0.63   middle
``xb_in_data``      input      128    408.4 ps  391.0 ps    0.57   slice keeps 10 ps
``xb_in_valid``     input      1      324.0 ps  419.9 ps    0.56   middle
``xb_out_data``     output     128    392.2 ps  379.9 ps    0.55   slice keeps 10 ps
``xb_out_valid``    output     1      350.2 ps  460.9 ps    0.61   middle
==================  =========  =====  ========  ==========  =====  =================

The shares stand in ``S1500_PORT_SHARES`` (``flow/speed.mk``) and in the
slice's sign-off configuration, which holds the constraints to them. A first
hand rounding gave ``gin_data`` 0.62; the script gives 0.63, and the slice was
built again to 0.63 before its sign-off run.

Effect
------

At the base's 60% the slice's own timing failed on its port paths, which
the top does not use that way: ``gin_valid`` into the input register's clock
gates (-20.7 ps after the ECO, -4.1 ps after the clock-gate ECO), ``scan_out``
in function (-12.1 ps) and ``rst_n`` into the entry gate (-8.4 ps). Flat
timing of the same pair read those pins with 88.9, 95.9 and 54.0 ps of slack.
With the derived shares the slice's port paths met before its ECO stages
(the clock-gate ECO then swapped none), and the slice signed off (run record
*Speed grade closure*).

Check on the signed-off pair
----------------------------

``make port-shares-1500`` on the signed-off pair (slice built to the shares
above, top with the useful skew at pout_ready's gates) gives the same rule's
shares within 0.05 of those above for every group but ``pout_valid`` (0.77,
top side 501.5 ps against the slice's 0.70 of 466.2 ps) and ``xb_out_valid``
(0.65): the top's output FIFO side grew with its gate skew. Every slice pin
keeps positive flat setup slack (the least is 22.7 ps), so the
shares were not iterated again:

==================  ========  ==========  ====================
group               top side  slice room  share by the same rule
==================  ========  ==========  ====================
``gin_data``        392.4 ps  420.3 ps    0.61
``gin_valid``       273.0 ps  373.0 ps    0.48
``pout_data``       451.5 ps  386.5 ps    0.56
``pout_ready``      332.3 ps  456.6 ps    0.59
``pout_valid``      501.5 ps  526.5 ps    0.77
``rst_n``           170.4 ps  235.8 ps    0.30
``seq_clk_en``      228.3 ps  480.0 ps    0.53
``seq_cmd``         359.2 ps  431.5 ps    0.59
``seq_cmd_valid``   291.7 ps  396.7 ps    0.52
``seq_done``        397.5 ps  459.8 ps    0.64
``xb_in_data``      374.8 ps  384.5 ps    0.57
``xb_in_valid``     338.2 ps  439.5 ps    0.58
``xb_out_data``     400.5 ps  373.3 ps    0.54
``xb_out_valid``    383.1 ps  483.4 ps    0.65
==================  ========  ==========  ====================
