Reset order on release 1.1 and the core-reset fix
=================================================

Release 1.1 was verified from an unknown start only with ``lite_rst_n``
released first. We ran the reset-order test (test plan, section "Reset
order") at ee7169f on the final netlists of release 1.1, on the 1.1 RTL, on
a copy of the RTL with the revised core-reset fix
(``eco/core_reset_lite.patch``) applied and on the metal-only ECO's result
netlist of that fix, with the 1.1 slice netlist under it. The first version
of the fix was run as RTL (``make reset-order-bad-rtl``) and as the ECO's
result with the one changed D pin put back. The cell file list and the logs
are in ``build/resetdev2``. The 1.1 netlists came from a build folder of
release 1.1, written ``BASE_1_1`` below. A target took 44 to 47 s for its
sixteen simulations, run one at a time on 4 threads::

  make reset-order CHECKS=build/resetdev2/checks RESET_ORDER_DIR=build/resetdev2/run_base_c12 \
    RESET_ORDER_TOP=BASE_1_1/hadleigh_lsc/6_final.v \
    RESET_ORDER_SLICE=BASE_1_1/lsc_index_slice/6_final.v
  make reset-order ... RESET_ORDER_RTL=build/resetdev2/patched RESET_ORDER_TOP=build/eco/6_final.v \
    RESET_ORDER_DIR=build/resetdev2/run_eco
  make reset-order-bad-rtl CHECKS=build/resetdev2/checks RESET_ORDER_DIR=build/resetdev2/bad_rtl_run
  sed -f tests/cases/eco_first_csr_rst.sed build/eco/6_final.v > build/resetdev2/eco_first_6_final.v
  make reset-order-bad ... RESET_ORDER_BAD_TOP=build/resetdev2/eco_first_6_final.v
  make reset-order-bad ... RESET_ORDER_BAD_TOP=BASE_1_1/hadleigh_lsc/6_final.v

These are the targets of release 1.2 (commit a0a8503). From release 1.3 the
fix is part of ``rtl/``, and the ECO, the sed script and RESET_ORDER_BAD_TOP
are gone (section "Release 1.3 RTL" below).

The ECO's result was the one of 05:52, whose change list equals
``eco/core_reset_lite.eco`` as it now stands. The change list was saved
again at 05:56 without a rebuild, so that netlist is older than the file.

Cause
-----

The core takes each CSR write as the change of a toggle flop in the lite
domain, compared with a copy of it in the core domain, and it takes the
thresholds and other live fields straight from the CSRs. ``rst_n`` does not
reach those flops in release 1.1. With the core reset alone from an unknown
start, the enable logic sees unknown toggles when the initialisation ends,
and the final netlist's request readies turn unknown. The RTL hides this,
because an ``if`` on an unknown condition takes the else branch.

The first fix fed the core reset's last copy into the lite reset pipeline
only. That copy is high for as many ``clk`` edges as ``rst_n`` was sampled
low. With 4 cycles, or with 5 from a lite edge, it meets two lite edges,
and ``csr_rst`` then rises only at the lite edge at which ``lite_block``
falls. The readies open a lite cycle before the CSR reset acts, and the
core leaves its own reset a cycle or two before ``csr_rst`` masks the
toggles. The revised fix also drives ``csr_rst`` straight from that copy.

Results
-------

===================  =======  ==========  =========  ==========  =======  ==========
Scenario             1.1 RTL  1.1 final   first fix  first fix   patched  ECO final
                              netlists    RTL        netlist     RTL      netlist
===================  =======  ==========  =========  ==========  =======  ==========
lite_first           3        3           pass       pass        pass     pass
core_first           pass     pass        pass       pass        pass     pass
together             pass     pass        pass       pass        pass     pass
core_only            9        25          pass       pass        pass     pass
core_only_4_lite     14       30          7          23          pass     pass
core_only_4_between  14       30          7          23          pass     pass
core_only_5_lite     14       30          7          23          pass     pass
core_only_5_between  14       30          pass       pass        pass     pass
===================  =======  ==========  =========  ==========  =======  ==========

On the patched RTL and the ECO's netlist every scenario answered all of its
requests (8, 16 in core_only and 32 in the width scenarios).
``make reset-order-bad-rtl`` refused the first fix, and both
``make reset-order-bad`` runs refused their netlists. As bad inputs for the
two targets, reset-order-bad-rtl given the revised patch
(RESET_ORDER_BAD_RTL_PATCH) and reset-order-bad given the ECO's netlist
both failed, because every scenario passed.

The first fix as RTL, with ``rst_n`` low for 4 cycles from a lite edge. The
early GRACE write is taken 6 cycles after ``rst_n`` rose and erased by the
CSR reset, which acts 10 cycles after the first low sample, and neither
write gets its B response::

  FAULT: write of GRACE not completed in core_only_4_lite at cycle 3082
  RESET TIMING core_only_4_lite enabled readies_low 4
  RESET TIMING core_only_4_lite enabled csr_reset 10
  RESET TIMING core_only_4_lite enabled readies_high 4
  RESET TIMING core_only_4_lite enabled first_access 6
  FAULT: write of FENCE_TIMEOUT not completed in core_only_4_lite at cycle 5900
  FAULT: s_axil_awready unknown in core_only_4_lite, 2 of 8969 samples, first in cycle 15, 5 after rst_n rose
  RESET ORDER FAILED: 7

The other unknown lines are the same for ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid``. The RTL shows no
fault of the core's outputs. The first fix's netlist adds them after the
pulse from the unknown start, 2,055 to 2,071 cycles after ``rst_n`` rose, as
on release 1.1::

  FAULT: STATUS reads 0x0000000X, not 0x00000002 under mask 0x00000033, in core_only_4_lite at cycle 2332
  FAULT: request readies not both high within 1000 cycles of the enable in core_only_4_lite at cycle 3498
  FAULT: lookup_req_ready unknown in core_only_4_lite, 1700 of 9913 samples, first in cycle 2065, 2055 after rst_n rose
  FAULT: m_axi_arvalid unknown in core_only_4_lite, 1691 of 9913 samples, first in cycle 2074, 2064 after rst_n rose
  FAULT: commit_rsp_valid unknown in core_only_4_lite, 1684 of 9913 samples, first in cycle 2081, 2071 after rst_n rose

The 1.1 netlists in core_only, where ``rst_n`` rose in cycle 22 and the
lite reset came after the first traffic, fail as before. The five outputs
turn unknown at the cycle that netlist-xcheck gave for ``+core_first`` and
stay so through the lite reset, and ERROR, ERR_INJECT and the diagnostic
read are unknown after it::

  FAULT: lookup_req_ready unknown in core_only, 2099 of 4153 samples, first in cycle 2077, 2055 after rst_n rose
  FAULT: s_axil_awready not low during a reset in core_only, first in cycle 11
  RESET ORDER FAILED: 25

In the width scenarios release 1.1 fails the same way, with every write
around a core pulse lost, because nothing resets the lite domain until the
last pulse. lite_first fails on the 1.1 RTL and netlists alike, because the
AXI4-Lite readies rise when ``lite_rst_n`` is released in cycle 18 while
``rst_n`` stays low until cycle 2620.

Reset timing
------------

The revised fix prints the same ``RESET TIMING`` lines on the RTL and the
ECO's netlist, and the same in the pulse from the unknown start as in the
two pulses while enabled. In ``clk`` cycles, readies_low and csr_reset from
the first edge that samples the reset low, readies_high and first_access
from the first edge that samples it high:

=============  ==============  ===========  =========  ============  ============
Reset          First low       readies_low  csr_reset  readies_high  first_access
               sample
=============  ==============  ===========  =========  ============  ============
rst_n, 4       lite edge       4            6          10            12
rst_n, 4       between         3            5          9             11
rst_n, 5       lite edge       4            6          9             11
rst_n, 5       between         3            5          10            12
lite_rst_n, 4  lite edge       0            6          6             8
lite cycles
=============  ==============  ===========  =========  ============  ============

The interface specification (section "Resets, enable and BIST") gives
the largest of these as its bounds: 4 cycles for the readies to fall, 6 for
the CSRs, 10 for the readies to rise again and 12 for the first access.
The readies rise 9 or 10 cycles after ``rst_n`` is first sampled high, and
the first write is taken 11 or 12 cycles after it.

After a lite reset the readies rise three lite cycles after ``lite_rst_n``
is first sampled high, so an access offered in the first lite cycle after
the reset is taken at the fourth lite edge after that sample at the
earliest. This test offers its write only once the readies are high.

A write offered while a 4-cycle ``rst_n`` pulse from a lite edge ends is
taken at the edge that first samples ``rst_n`` high, since the readies fall
only after that edge, and the CSR reset then erases it. The interface
requires the AXI4-Lite master to be idle from the fall of ``rst_n`` until
the readies rise again, and the early write of the test starts only after
the readies are low.

Release 1.3 RTL
---------------

Release 1.3 carries the revised fix in ``rtl/lsc_reset_ctrl.sv`` (commit
13cc698), and its top is rebuilt from synthesis. We ran three targets at
4d07430 (run ``reset-order-13``), on 4 threads each, with BUILD set to a
build folder of their own::

  make reset-order-rtl
  make reset-order-bad
  make reset-order-bad-rtl

No routed 1.3 top existed yet, so the netlist half of ``make reset-order``
was not run. ``make reset-order-bad`` now synthesizes the top from a copy
of ``rtl/`` with the fix taken out
(``tests/cases/core_reset_lite_removed.patch``), which gives the 1.1 RTL
back, and runs the netlist scenarios on that netlist. Its synthesis gave
51,195 cells, 13,318 of them registers, and an area of 53,179.2 um2, the
figures of the 1.1 top's synthesis in make-signoff-4. The slice's final
netlist, its slow timing view and the top's abstract of it were copied
into the build folder from the make-signoff-4 build, since the slice's
sources have not changed since a0a8503. ``make reset-order-bad-rtl`` takes
the first fix as a patch rewritten against the new ``rtl/``
(``tests/cases/core_reset_lite_first.patch``).

===================  =======  ===============  =========
Scenario             1.3 RTL  top synthesized  first fix
                              without the fix  RTL
===================  =======  ===============  =========
lite_first           pass     3                pass
core_first           pass     pass             pass
together             pass     pass             pass
core_only            pass     25               pass
core_only_4_lite     pass     30               7
core_only_4_between  pass     30               7
core_only_5_lite     pass     30               7
core_only_5_between  pass     30               pass
===================  =======  ===============  =========

The 1.3 RTL answered every request and printed the ``RESET TIMING`` lines
of the table under "Reset timing" in every pulse. The top synthesized
without the fix fails as the 1.1 final netlists did, with the same counts,
and core_only shows the five outputs unknown from the same cycles::

  FAULT: lookup_req_ready unknown in core_only, 2099 of 4153 samples, first in cycle 2077, 2055 after rst_n rose
  FAULT: m_axi_arvalid unknown in core_only, 2090 of 4153 samples, first in cycle 2086, 2064 after rst_n rose
  FAULT: commit_rsp_valid unknown in core_only, 2083 of 4153 samples, first in cycle 2093, 2071 after rst_n rose
  RESET ORDER FAILED: 25

Both bad targets refused their input. The first fix lost the GRACE and
FENCE_TIMEOUT writes at cycles 3082 and 5900 in core_only_4_lite, as on
the 1.1 base. reset-order-rtl took 4 s, reset-order-bad 48 s with 18 s of
synthesis, and reset-order-bad-rtl 3 s.

Not checked
-----------

- The rebuilt ECO netlist, newer than the change list, did not appear while
  this ran. The one of 05:52 holds the same change.
- The first fix's netlist is the ECO's result with one D pin rewired by
  hand, not a layout of its own.
- The runs take no delays. Every lite edge comes with a ``clk`` edge, and
  the resets change at falling edges of ``clk``.
- csr_reset is taken from one bit of CLEAN_THRESHOLD. The other registers
  are only read back after the reset, at their reset values.
- Widths of 6 cycles and more are run only as the 16-cycle pulses of the
  first four scenarios, every one of them from a lite edge.
- The counters and FREE_COUNT, which have no reset value, are not read.
- On release 1.3 the reset order has not yet been run on a routed top, and
  reset-order-bad runs a synthesized netlist, not a routed one.
