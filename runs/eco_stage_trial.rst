ECO stage trial on the routed top
=================================

The ECO stage (``flow/common/eco.tcl``) was tried on the routed top of run
``top-final-1`` with its floors raised on purpose (hold floor 100 ps, hold
margin 25 ps), to see the repair branch run end to end before any level
needs it. With the level's own floors the stage passes the database through
unchanged.

The stage extracted the routed database with the platform's rules and read
the slack at the slow and fast corners, then repaired hold against the
raised margin:

.. code-block:: text

   ECO before: setup 53.5 ps (slow), hold 14.4 ps (fast)
   [INFO RSZ-0046] Found 5736 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10879 hold buffers.
   ECO: 11729 cells new or changed, 1246 nets torn up
   ECO after: setup 53.4 ps (slow), hold 27.8 ps (fast)

=====================  ============  ============
Figure                 Before        After
=====================  ============  ============
setup, slow (flow)     53.5 ps       53.4 ps
hold, fast (flow)      14.4 ps       27.8 ps
router violations      0             0
=====================  ============  ============

The flow's extracted slack stood within 1.2 ps of the sign-off figures of
the same layout (setup +54.7 ps, hold +14.0 ps). The incremental route
finished in under a minute on four threads. The trial database was not
signed off, and the raised margin is not one the top needs: it only
exercised the repair, the locked placement and the incremental route.
