Test port budgets of the top by mode
====================================

The top gave its test ports 222 ps outside its pins in every mode, a fifth
of the core period. The figure was chosen at the core clock and carried
over to shift, where the clock is 10 ns and the slices leave 4,000 ps
outside their own pins. A tester at 100 MHz was thus held to 2% of its
cycle. The top's bist mode also held ``bist_enable`` alone, which timed
``test_mode`` and ``scan_enable`` at the core clock, although the slices'
bist mode holds both low, and its shift mode held ``scan_enable`` high, so
the enable's own paths were never timed at the test clock.

We measured the route across the top on the routed top of ``top-final-1``
at SS. The longest run from a ``scan_in`` pin to a slice pin is 482 ps
(``scan_in[51]`` to ``u_slice1``), and the longest from a slice pin to
``scan_out`` 397 ps. With 100 ps for the skew between the levels, the
tester can have 3,000 ps of the slices' 4,000 in shift, and at least 418 ps
remain for a longer route. The shift budgets of every test port are now
3,000 ps in and out. At the core clock the scan ports keep 222 ps, and
``bist_done`` and ``bist_fail`` take 444 ps, the slices' 40%, for the test
controller that reads them. The bist mode now holds ``test_mode`` and
``scan_enable`` low, and the shift mode leaves ``scan_enable`` free, as the
slices' modes do. The derivation is in the section "Test port budgets by
mode" of *Top-level floorplan and budgets*.

Both runs timed the current layout of ``top-final-1`` with ``signoff run
signoff/hadleigh_lsc.toml --only slack,electrical -j 4``. Before::

  PASS  electrical   19 of 19 items passed, 568 s
  PASS  slack        54 of 54 items passed, 571 s
  setup/shift/SS         8.2565 ns, s_axil_araddr[5] to u_csr.s_axil_rdata[31]$_DFFE_PP_/D
  output_setup/shift/SS  8.5869 ns, u_reset.lite_block$_DFF_P_/QN to s_axil_awready

After::

  PASS  electrical   19 of 19 items passed, 553 s
  PASS  slack        54 of 54 items passed, 556 s
  setup/shift/SS         6.2811 ns, scan_enable to u_slice3/scan_enable
  output_setup/shift/SS  6.3717 ns, u_slice0/scan_out[0] to scan_out[32]
  figures: period_ns=1.111 setup_slack_ns=0.054723 hold_slack_ns=0.014022

The test ports now set the worst shift paths, with more than 6 ns to
spare. The func and bist figures did not move, and hold is unchanged at
every corner because every minimum stays 0. A run of the constraint checks
on the same layout (``--only sdc,constrained,exceptions``) shows that the
SDC and the port limits agree, and that the held controls leave no input
or enable untimed::

  PASS  exceptions   3 of 3 items passed, 2055 s
  PASS  constrained  26 of 26 items passed, 2056 s
  PASS  sdc          30 of 30 items passed, 2057 s
  figures: timed_endpoints=96916 exceptions=7 excepted_endpoints=0

The clock check, which now sees every scan flop on a port path in shift,
passes too (``PASS  clocks  24 of 24 items passed``).

The test port figures below come from our own timing sessions on the same
layout and parasitics at SS, one for each mode, beside the sign-off run.

=====================================  ============  ============
Figure (SS)                            Before        After
=====================================  ============  ============
test inputs and outputs, shift         222 ps        3,000 ps
BIST results, func and bist            222 ps        444 ps
worst setup, shift                     +8,256.5 ps   +6,281.1 ps
worst output setup, shift              +8,586.9 ps   +6,371.7 ps
``scan_in`` to a slice, shift          +9,090.1 ps   +6,312.1 ps
``scan_enable``, shift                 held 1        +6,281.1 ps
``scan_enable``, bist                  +170.1 ps     held 0
``test_mode``, bist                    +134.1 ps     held 0
``scan_in`` to a slice, func and bist  +201.1 ps     +201.1 ps
``bist_fail``, func and bist           +587.6 ps     +365.6 ps
worst setup, func and bist             +54.7 ps      +54.7 ps
worst hold, SS and FF                  +39.0, +14.0  +39.0, +14.0
=====================================  ============  ============

Open
----

* At the core clock the route to ``u_slice1`` alone (482 ps) is longer than
  the 444 ps that the slices leave outside their scan pins, so no top budget
  leaves that share whole. The paths meet with 201 ps at SS because the
  slices' logic behind their scan pins is short, and no chain captures
  while ``scan_enable`` is low.
* The sum of the top's share, its route and the skew is our arithmetic. No
  check adds the levels' budgets, and the flat run of both levels was not
  repeated.
* The *Hadleigh-LSC design plan* (section "Clocks and modes") still says
  that the top's shift mode holds ``scan_enable`` high, and the
  *Hadleigh-LSC integration notes* (section "Port timing") still give the
  test ports 222 ps in shift. Both need the figures above.
