Slice port budgets
==================

Every port of ``lsc_index_slice`` is registered on both sides with only wire
between, so a port path runs from a register in the spine to a register in the
slice, or back, and owns the whole period: 1,111 ps less 30 ps of setup
uncertainty. We cut that path at the partition pin and give the side outside
the slice 40% of the period (444 ps), for inputs and outputs alike. Delays
count from the mean clock arrival at the slice's registers (``at_mean_arrival``),
so the skew between the spine's registers and the slice's falls to the outside.

Outside an input we expect about 80 ps of clock to output in the spine's
register at SS with the 5% late derate, about 100 ps for up to 60 um of wire
on M4 and M5 with one repeater, and up to 100 ps of skew between the levels,
the specification's flat limit. That is 280 ps of the 444 ps. Inside, the
slice keeps 637 ps for the port buffer, the wire to its register, the scan mux
and the setup time (43 ps for SDFHx1), which took about 150 ps in the first
placed slice. Outputs are the mirror image: the slice spends its 637 ps on
clock to output, wire and the port buffer, and the spine its 444 ps on wire,
skew and setup.

Minimum delays are 0 on both sides. Hold inside the slice is repaired by the
flow against a launch at the mean arrival, and hold at the spine's registers
is the top's own check.

=================  ===============  ================  ============
mode               input max (ps)   output max (ps)   minimum (ps)
=================  ===============  ================  ============
func, bist         444              444               0
shift (10 ns)      4,000            4,000             0
=================  ===============  ================  ============

The same figures stand in the slice's SDC (``ports.sdc``, as ``port_share``)
and as ``[[timing.port]]`` entries of its sign-off configuration. The top's
constraints for the paths into and out of the slice pins must fit inside the
outside share.
