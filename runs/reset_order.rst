Reset order on release 1.1 and the core-reset fix
=================================================

Release 1.1 was verified from an unknown start only with ``lite_rst_n``
released first. We ran the reset-order test (test plan, section "Reset
order") at e9f8e2e on the final netlists of a clean build of release 1.1,
on the 1.1 RTL and on a copy of the RTL with the core-reset fix
(``eco/core_reset_lite.patch``) applied. The cell file list and the logs
are in ``build/resetdev``. Each target took 9 to 17 s for its eight
simulations, run one at a time on 4 threads::

  make reset-order CHECKS=build/resetdev/checks RESET_ORDER_DIR=build/resetdev/run_base_c12 \
    RESET_ORDER_TOP=build/resetdev/c12/hadleigh_lsc/6_final.v \
    RESET_ORDER_SLICE=build/resetdev/c12/lsc_index_slice/6_final.v
  make reset-order ... RESET_ORDER_RTL=build/resetdev/patched RESET_ORDER_DIR=build/resetdev/run_patched_c12
  make reset-order-bad ... RESET_ORDER_BAD_TOP=build/resetdev/c12/hadleigh_lsc/6_final.v

Cause
-----

The core takes each CSR write as the change of a toggle flop in the lite
domain, compared with a copy of it in the core domain, and it takes the
thresholds and other live fields straight from the CSRs. ``rst_n`` does not
reach those flops in release 1.1. With the core reset alone from an unknown
start, the enable logic sees unknown toggles when the initialisation ends,
and the final netlist's request readies turn unknown. The RTL hides this,
because an ``if`` on an unknown condition takes the else branch.

The fix resets the lite domain with ``rst_n`` too, through the lite reset
pipeline. ``lite_rst_n`` alone still resets only the lite domain.

Results
-------

==========  ===========  ===================  ===========
Scenario    1.1 RTL      1.1 final netlists   patched RTL
==========  ===========  ===================  ===========
lite_first  3 faults     3 faults             pass
core_first  pass         pass                 pass
together    pass         pass                 pass
core_only   9 faults     25 faults            pass
==========  ===========  ===================  ===========

On the patched RTL every scenario answered all of its requests (8, and 16
in core_only). ``make reset-order-bad`` refused the 1.1 top netlist.

The 1.1 netlists in core_only, where ``rst_n`` rose in cycle 24 and the
lite reset came after the first traffic::

  FAULT: read of ID not completed in core_only at cycle 2458
  FAULT: STATUS reads 0x0000000X, not 0x00000002 under mask 0x00000033, in core_only at cycle 2758
  FAULT: ERROR reads 0x0000000X, not 0x00000000 under mask 0xffffffff, in core_only at cycle 2764
  FAULT: ERR_INJECT reads 0x0000000X, not 0x00000000 under mask 0xffffffff, in core_only at cycle 2842
  FAULT: DIAG_DATA_LO reads 0xxxxxxxxx, not 0x00000000 under mask 0xffffffff, in core_only at cycle 2854
  FAULT: DIAG_DATA_HI reads 0xX00000Xx, not 0x00000000 under mask 0xffffffff, in core_only at cycle 2860
  FAULT: request readies not both high within 1000 cycles of the enable in core_only at cycle 3924
  FAULT: lookup_req_ready unknown in core_only, 2101 of 4155 samples, first in cycle 2079, 2055 after rst_n rose
  FAULT: commit_req_ready unknown in core_only, 2101 of 4155 samples, first in cycle 2079, 2055 after rst_n rose
  FAULT: lookup_rsp_valid unknown in core_only, 2086 of 4155 samples, first in cycle 2094, 2070 after rst_n rose
  FAULT: commit_rsp_valid unknown in core_only, 2085 of 4155 samples, first in cycle 2095, 2071 after rst_n rose
  FAULT: m_axi_arvalid unknown in core_only, 2092 of 4155 samples, first in cycle 2088, 2064 after rst_n rose
  FAULT: s_axil_awready unknown in core_only, 2692 of 4155 samples, first in cycle 25, 1 after rst_n rose
  FAULT: lookup_req_ready not low before the enable write in core_only, first in cycle 2079, 2055 after rst_n rose
  FAULT: s_axil_awready not low during a reset in core_only, first in cycle 11
  RESET ORDER FAILED: 25

The five outputs turn unknown at the cycle that netlist-xcheck gave for
``+core_first`` and stay so through the lite reset. The core-domain
registers behind ERROR, ERR_INJECT and the diagnostic read are unknown
after it too, so a lite reset does not recover the block. The lines not
shown are the same faults of ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready``, ``s_axil_rvalid`` and of the other four outputs that
must stay low before the enable write.

The 1.1 RTL in core_only shows only the lite domain, which nothing resets
until ``lite_rst_n``. The core's outputs stay known, and after the lite
reset the traffic passes::

  FAULT: read of ID not completed in core_only at cycle 2458
  FAULT: s_axil_awready unknown in core_only, 2692 of 3211 samples, first in cycle 25, 1 after rst_n rose
  FAULT: s_axil_awready not low during a reset in core_only, first in cycle 11
  RESET ORDER core_only: rst_n rose in cycle 24, the lite domain judged from cycle 24, 8 answers, ended in cycle 3236
  RESET ORDER FAILED: 9

lite_first fails on the 1.1 RTL and netlists alike, because the AXI4-Lite
readies rise when ``lite_rst_n`` is released in cycle 18 while ``rst_n``
stays low until cycle 2620. Release 1.1 allowed this, and the fix does not::

  FAULT: s_axil_awready not low during a reset in lite_first, first in cycle 25
  FAULT: s_axil_wready not low during a reset in lite_first, first in cycle 25
  FAULT: s_axil_arready not low during a reset in lite_first, first in cycle 25

core_first passes on 1.1. Both resets start low together there, so the lite
reset has cleared the toggles within its first cycles, long before the
initialisation ends. Release 1.1 fails only where the lite domain has
not been reset at all.

As a further bad input for the RTL leg, the unreset ``m_axi_awvalid`` of
the xcheck case was applied to the patched copy. lite_first, core_first and
together then failed with ``m_axi_awvalid unknown ... 1 after rst_n rose``.
core_only passed, because that flop is cleared by ``m_axi_awready``, which
the testbench holds high from the start, before ``rst_n`` falls.

The AXI4-Lite readies on the patched RTL fall exactly four cycles after the
first edge that samples ``rst_n`` low. With the check moved one cycle
earlier core_only failed, so the check sits at the limit.

Not checked
-----------

- The patched design has run only as RTL. The metal-only ECO's final
  netlist must still be run with ``make reset-order`` and
  RESET_ORDER_TOP set to it, because the RTL hides unknown conditions.
- The runs take no delays, and every reset changes just ahead of a lite
  rising edge.
- The registers are read 2,304 cycles after ``rst_n`` rose, so how soon the
  CSRs are reset and the AXI4-Lite port serves again after a core reset is
  not measured.
- The counters and FREE_COUNT, which have no reset value, are not read.
