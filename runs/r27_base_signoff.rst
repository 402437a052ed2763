=====================================================
Run r27: base of the current RTL, signed off
=====================================================

Run
===

``make final`` at 8 threads in the build folder of r26, with the files of
commit 44cfa46. The stages up to the second post-route pass kept r26's
results, since their inputs had not changed, and the third pass and the
final stage ran again. The base sign-off
(``signoff run signoff/capoeira_cr.toml -j 8 --record``) and the own
checks (``clock-report``, ``hold-buffer-area``, ``flight-report``,
``scan-sim``, ``four-state``, ``idle-power``, ``check-floorplan`` and
``route-budget`` on the final database) ran side by side on its final
database, with the pending rows of r25's electrical and routing misses
removed.

.. image:: r27_final.png
   :width: 600

Third pass
==========

The third pass is that of r26 with one more step. The read net of
soft_i_ram's ``dout0[4]`` lost the four antenna diodes that the global
route had given its detour, was laid again in guides over its pins, and
needed no diode on its new wire. Its output now drives one load, within the
SRAM view's default fanout limit of 4.

.. code-block:: text

   post_route: u_soft_i_ram.u_macro/dout0[4] has 5 loads, 4 diodes removed
   [INFO ANT-0002] Found 0 net violations.
   post_route: u_soft_i_ram.macro_p0_data\[4\] now 53.1 um with 1 loads
   post_route: after  setup slow worst   0.247 ns
   post_route: after  max transition over 1.2 ns: 0 pins

The final stage relaid the six tie nets at the sample banks' west pins and
patched all 103 NS-metal markers at the macro edges. Its own report of
slew, load and fanout violators is empty.

Sign-off
========

The sign-off gave **SIGNOFF PASS** for ``capoeira_cr``: 29 checks passed,
with frozen, rebuilt, levels, faults and record not applicable to the base.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        42 of 42 items passed, 167 s
   PASS  lvs          12 of 12 items passed, 698 s
   PASS  drc          3 of 3 items passed, 1141 s
   SIGNOFF PASS capoeira_cr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed. The spine and the east gap stay above the planned
55% (58.8% and 63.8%), and the floorplan check reports them as open under
their pending rows.

.. code-block:: text

   clk_core   slow        6121      2.863      3.338      0.475       pass
   clk_core   fast        6121      1.099      1.275      0.176       pass
   hold buffer area                 60.1 um2
   items to repair                                    12
   idle/busy   9.9% (limit 15%)
   OPEN density: spine                 58.8% of   601527 um2 (floorplan_density_spine)
   OPEN density: east gap              63.8% of   227427 um2 (floorplan_density_east_gap)
   CHECK_FLOORPLAN PASS

Table 1 gives the figures against r26.

.. table:: Table 1. Base figures of r26 and r27

   ================================== ================= =================
   Figure                             r26               r27
   ================================== ================= =================
   Setup at ss, func and shift (ns)   +0.202, +0.783    +0.202, +0.783
   Hold at ff and ss (ns)             +0.066, +0.406    +0.066, +0.406
   Fanout over the Liberty limit      1 (timing report) 0
   Placed cells, area (um2)           90,710, 574,831   90,706, 574,821
   Power, full load (mW)              83.14             83.14
   Clock pins at tt (ps)              131.3             131.3
   Clock skew, insertion at ss (ns)   0.475, 3.338      0.475, 3.338
   Idle power                         9.9%              9.9%
   Sign-off                           FAIL (2 stale     PASS
                                      pending rows)
   ================================== ================= =================

Flight ECO
==========

The flight ECO (``make eco`` at 8 threads, on the sign-off parasitics of
this run) started from 39 pins over 0.9 ns and setup at +0.202 ns, and its
first pass stopped with a segmentation fault in its first antenna round,
after 23 minutes:

.. code-block:: text

   [INFO GRT-0012] Found 23 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)

The third pass of this run had removed ``ANTENNA_2032`` to ``ANTENNA_2035``,
which left 7,588 diodes numbered up to 7,592. The antenna repair names a
new diode by the count of diodes in the design, so its first new name,
``ANTENNA_7589``, already existed, the instance was not created, and the
repair read the box of a missing instance. Commit 2665814 gave the
removed names to the highest-numbered diodes within the third pass, but
that pass's router keeps the names that it first read, and its next route
stopped (``[ERROR DRT-0297] inst ANTENNA_7589 not found in db``). Commit
965b33e closes the gaps at the start of the final stage instead, in a
session of its own, and run r28 rebuilt the final stage from this run's
third pass with it. A repair within the third pass after such a removal
would still meet a used name, and in this run the relaid net needed no
diode, so no repair ran there.

Not run
=======

This run was not built from a clean checkout. It used the kept stages of
r25 (synthesis) and r26 (floorplan to second pass). No flight revision of
it exists.
