Lane placement
==============

Run L1 placed the lane at 158.5 x 129.6 um, 51.7% starting utilization (53% after
placement with taps), with the five query tables and the metadata RAM in the plan's two
rows. It met 943 ps at the slow corner with +18.6 ps and no negative slack. The worst
paths start at the decode register, which feeds all five table slices: about 230 ps of
fan-out and wire from the east region to the channels, then the slice adder tree. Hold
at the fast corner is -5.4 ps before any repair, which the clock-tree stage will take.

The equivalence check of the placed netlist against the RTL passed (scan enable held at
0, taps left out) in 9 s.
