================
Metal-only ECO
================

From release 1.3 both levels carry clusters of spare cells (21 in the bank and
54 at the top in run W9), put into free sites at the end of the clock tree
stage and routed with the rest. A late fix of the logic is then made in metal
only: spare gates and flops that already stand in the routed layout are wired
into the function, and only the nets whose pins change are routed again, on M2
to M4. Cells, fill, pins and every wire on M5 and up stay as the base has them.
The patch is a table of connections, the map, written from the base netlist
and the netlist synthesized from the changed RTL by the steps in "Mapping a
change onto spares" below.

``make eco-trial`` (from the include ``eco/eco.mk``) repeats the trial of this
flow on both levels from committed files. It is not part of ``make signoff``
or CI.

The trial's patches and maps were made for release 1.4's layouts, and the
cell and net names in the maps are those of that netlist. They run at commit
8d39147, which has 1.4's flow and the maps. Release 1.5 changed the RTL of
both levels, so on its layouts the trial does not apply.

Spare cells
===========

Each cluster holds 21 RVT cells: two INVx2, BUFx2, BUFx4f, two NAND2x1, two
NOR2x1, NAND3x1, AO22x1, OA22x2, AOI21x1, OAI21x1, XOR2x1, ICGx1, two SDFHx1,
DFFHQNx1, DFFASRHQNx1 and the tie cells TIELOx1 and TIEHIx1. The cells are
named ``spare_cNN_KIND_I`` and the ties ``spare_cNN_tielo`` and
``spare_cNN_tiehi``, which drive the nets ``spare_cNN_lo`` and
``spare_cNN_hi``. Every input sits on ``spare_cNN_lo``, clock pins included,
but SETN and RESETN of the DFFASRHQNx1, which sit on ``spare_cNN_hi``.
Outputs are open. Gates and ties are dont_touch. The flops are not, since a
dont_touch flop stops the clock tree builder.

The ECO stage
=============

The stage is ``flow/common/eco_metal.tcl``, started by each level's
``flow/LEVEL/eco_metal.tcl``, which sets the routing layers of the touched
nets (M2-M4 at both levels). It takes the routed base from ``ECO_BASE``, the
patch script from ``ECO_MAP`` and the netlist synthesized from the changed RTL
from ``ECO_NETLIST``. The base is the final database, ``8_final.odb``: the
spares and the fill are in place there, and sign-off compares the fill with the
base too. Starting from ``7_eco.odb`` would place the fill anew.

It runs in three sessions:

#. Patch. The base is read with its own parasitics and timed in every mode at
   SS and FF. The patch script is applied with odb (connect, disconnect, new
   nets), and the edit is checked: no cell added, moved or resized, one driver
   on every touched net, a load on every new net, each new register a register
   of the new netlist, the spare flops' scan pins still tied and their clock a
   leaf net that already clocks registers. The touched nets lose their wires,
   and the patched database and DEF are written.
#. Route. The patched DEF is read in a session of its own, in which every
   other net is made special, its wire shapes special wires. The router takes
   them as fixed metal, so it can move none of them while it routes the touched
   nets, which keep to M2-M4 by the hook ``net_layers``. Routed in the base
   database instead, the first bank trial moved the wires of 50 other nets, on
   M5 and M6 among them.
#. Finish. The routed wires go into the patched database by the wire encoder,
   statement by statement from the route's DEF. The result goes through the
   router's rule check and the wiring check, and the level's final files
   are written as its final stage writes them: ``8_final.odb``, ``.def``,
   ``.v``, ``_pg.v``, ``.spef``, ``.sdc`` and ``.gds`` (the top's with the
   base's bank GDS merged in). The bank's views are then made by its own
   abstract stage. A database read back from DEF would not serve: extracted,
   the bank's base read so had its worst setup 16 ps below the same base read
   from its database.

``reports/eco_metal.txt`` in the level's output folder gives the slack of base
and ECO side by side, the spare cells used, the touched nets and the wiring
compared with the base by layer (``flow/common/wire_layers.py`` on both DEFs).
``make eco-trial-selftest`` runs the bank stage with a map that ties a spare's
output to a net the base already drives, which the stage must refuse.

Mapping a change onto spares
============================

#. Patch a copy of the RTL and synthesize it with the level's own script.
   ``eco.mk`` does both into ``$(B)/eco_trial/LEVEL/``. The register record
   ``synth_registers.tsv`` and the new netlist show the new registers and the
   cones in front of the registers whose next state changed.
#. In the base netlist, find the cone that already feeds each such register
   and the nets that carry the signals of the new logic. Synthesis often has
   the signal or its complement at hand: a write select, an address decode, a
   register's QN behind a buffer. The polarity follows from counting the
   inverters back to a register or a port.
#. Choose the cluster nearest to the registers, and for each signal the
   buffered copy nearest to that cluster whose wires stay below M5 (the base
   DEF gives each net's layers). A net that is touched loses all its wire, so
   one with M5 wire on it would change M5.
#. Build the function from the cluster's cells, with the complements that are
   at hand, so that few cells and stages are used. An input that a cell does
   not need stays on the tie net (an OA22 with A2 and B2 on ``spare_cNN_lo`` is
   an AND2), or takes the same net as its neighbour pin. An XOR2 or NAND2 with
   one input on ``spare_cNN_hi`` is an inverter, for a signal whose copies of
   the needed polarity all carry M5.
#. A new register takes a spare flop. Its clock pin joins the nearest leaf net
   that already clocks registers of the same clock and enable, its D the logic
   with the synchronous reset in front, and its scan pins stay tied: it joins no
   scan chain. The flops have QN only, so the register's complement is the one
   at hand.
#. Join the new logic where the timing has room. An extra term ORed into the
   next state goes best into an input of the existing logic with slack, such
   as the C input of an AO331 that builds it, or into the reset term, rather
   than in front of D. When the net into D carries M5, or D sits behind a hold
   buffer, the new logic enters in front of the cell that drives it, inverted
   if that cell inverts.
#. Write the map (``eco/trial/LEVEL_map.tcl``): ``spare_register`` for each new
   register, and ``spare_wire`` with one line a connection, giving instance,
   pin, net and what the net carries. Nets named ``eco_*`` are new.
#. Run the stage and read its report and the sign-off. A long wire from a
   weak driver (a spare's x1 output, a hold buffer) breaks the 70 ps slew
   limit, which a BUFx4f of the cluster mends. A base net from an x1 gate
   cannot be mended so, and each micron of new wire adds about 6 ps at SS to
   it. Such a net takes one pin, on the side of the cluster that faces its
   driver. Two nets on neighbour pins can break the end-of-line rule on M2,
   which another pin pair mends.

The trial changes
=================

Each is a scratch change, applied by ``eco.mk`` from ``eco/trial/LEVEL.patch``
to a copy of ``rtl/``. Neither has a functional need: each stands for a late
fix of the usual shape, a new register and a few gates on logic that exists.

Bank
  A flush that meets a store address takes ``st_room`` away for one cycle.
  The new register ``store_flushed`` is ``flush_valid & st_valid``, and
  ``st_room`` is cleared by ``!rst_n | store_flushed`` in place of ``!rst_n``.

Top
  ``CTRL`` bit 2, reserved before, becomes ``rex_all``, writable and read back,
  reset to 0. While it is 1 every check answers with ``rex`` 1, a fallback
  should the filter be in doubt. The new register ``u_apb.rex_all`` reaches
  ``u_check`` through a new port of ``lsq_apb`` and ``lsq_check``, and the
  top's ports do not change.

Trial
=====

Both levels ran by ``make eco-trial`` with 4 threads on the routed base of run
W9: trial P3 on the bank, whose layout is release 1.4's, and P4 on the top,
which ran with the banks of the same base. The release's top is that of run
W10, W9's with a buffer at the pin of 13 input port nets; the same top map
passed the ECO stage on W10 as well. Every name in the maps was looked up again in
W9 with its driver, function and layers.

================================  ==============================  ================================================
figure                            bank (P3)                       top (P4)
================================  ==============================  ================================================
spare cells used                  3 gates, 1 flop (cluster 16)    16 gates, 1 flop (clusters 47, 11 and 12)
connections in the map            14                              59
nets touched and routed again     10 (4 new)                      32 (17 new)
other nets whose wires changed    0                               0
layers changed                    M1 to M4, V1 to V3              M1 to M4, V1 to V3
rule markers after the route      0                               0
run time of the stage             30 s                            86 s
================================  ==============================  ================================================

M1 and V1 change only at the pins of the touched cells. The touched nets of
both levels kept to M2-M4 (pin access aside).

The bank of W9 has exactly the layout of release 1.3 (run W6, the same DEF),
so the bank map and the self-test map stand as they were written for it.
Cluster 16 stands 2.5 um from ``st_room``, and its flop joins
``clknet_leaf_84_clk``. The self-test map still finds two drivers on
``net1728`` and is refused.

The top's clock tree changed against run W7, an earlier build on which the
previous top map was written. The banks' clock pins now hang on chains of
their own (``u_bankN_clock_*`` and ``clk_top_wait_*``), and the clusters, the
repair buffers and the clock leaves around ``u_apb`` and ``u_check`` have
other names and places, while the synthesized nets kept their names. The top's
map was therefore written anew from the W9 netlist and DEF. It uses three
clusters:

* Cluster 47 holds ``rex_all``, its write and its read. It stands between the
  write and address decode (``u_apb._1531_``, ``_1533_`` and ``_1534_``, 4 to
  5 um to the north-west) and ``u_apb.read_data_core[2]``. The copies it takes
  are ``net122604`` (``!request_wdata[2]``), ``net111343``
  (``!request_write``) and ``net116034`` (the core reset, low in reset, which
  also resets ``count_enable``).
* Cluster 11 stands 4 um south of ``u_apb._1632_``, the INVx2 that drives
  ``read_data_core[2]``. Its OA22 ANDs the inverted old bit ``u_apb._0444_``
  with the inverted read of ``CTRL[2]``, which the BUFx2 of cluster 47 drives
  over 10 um.
* Cluster 12 stands 6 um north-east of the three AO331 (``u_check._11524_``,
  ``_11529_`` and ``_11534_``) that select the bank's rex for each answer
  lane. As on W7, ``rex_all`` is ORed into each AO331's C input, so the AO33
  behind it adds the lane's valid bit and the core reset.
  The BUFx4f of cluster 47 drives ``rex_all`` the 12 um to it.

Four changes against the W7 map were forced by the new base:

* ``count_enable``'s clock leaf, ``clknet_leaf_180_clk``, now carries M5 to
  M7. ``rex_all`` is clocked by ``clknet_leaf_178_clk`` (M1 to M4), the leaf
  of the answer registers and ``u_apb.core_in_reset``, whose nearest sink
  stands 2.5 um from the flop.
* The D net of ``read_data_core[2]`` (``u_apb._0445_``) carries M5 again, so
  the read enters in front of its inverting driver, at cluster 11.
* Every copy of the core reset within 18 um of cluster 47 that is high in
  reset carries M5. A NAND2 of the cluster with one input on
  ``spare_c47_hi`` inverts ``net116034`` instead.
* Cluster 49 now stands 28 um from the AO331, and the lanes moved to cluster
  12.

The decode outputs ``u_apb._0344_`` and ``u_apb._0347_`` still take one pin
each, on the cluster's west side. The write strobe is rebuilt from ``_0347_``
by an INVx2, and the address enters at the AOI21 that gives the inverted read.

Slack in ps, worst of the level, base against ECO, from the stage's own
extraction:

===========  ======  ==========  =========  ==========  =========  ==========  =========  ==========  =========
mode         corner  bank setup  ECO        bank hold   ECO        top setup   ECO        top hold    ECO
===========  ======  ==========  =========  ==========  =========  ==========  =========  ==========  =========
func         SS      +43.3       +44.2      +39.1       +39.1      +21.2       +21.2      +38.2       +38.2
func         FF      +263.2      +268.1     +15.7       +15.1      +237.1      +237.1     +11.3       +11.3
func_fresh   SS      +75.1       +75.1      +39.1       +39.1      +52.2       +52.2      +38.2       +38.2
func_fresh   FF      +272.6      +272.6     +16.4       +15.9      +252.4      +252.4     +12.9       +12.9
shift        SS      +4278.9     +4279.8    +39.1       +39.1      +236.7      +236.6     +38.2       +38.2
shift        FF      +4556.6     +4558.2    +15.7       +15.1      +715.4      +711.7     +11.3       +11.3
===========  ======  ==========  =========  ==========  =========  ==========  =========  ==========  =========

In the same extraction the slews at SS on the nets that the top's map touches
are these, the rest staying below 44 ps:

========================  ===============  ==========  =====
net                       driver           base (ps)   ECO
========================  ===============  ==========  =====
``u_apb._0344_``          AND3x1           31.9        58.4
``u_apb._0347_``          INVx1            20.4        56.5
``net116034``             BUFx3            31.7        43.3
``u_apb._0444_``          AND3x1           33.6        35.7
``clknet_leaf_178_clk``   BUFx8            28.6        31.6
========================  ===============  ==========  =====

The clock leaf stays below its 40 ps limit.

Sign-off
--------

The trial's sign-off runs the groups ``equiv``, ``rtl``, ``frozen``,
``structure``, ``timing``, ``routing``, ``drc``, ``lvs`` and ``electrical``
with ``signoff/LEVEL_eco.toml``. Its ``[frozen]`` table starts from the base's
routed DEF and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and the layers V4 to V9 and M5 to M9. The base figures are those
of run W9's own sign-off. There the bank passed, and the top failed only
``electrical``, on the port buffer ``input106590/A`` at SS (71.05 ps, at most
70).

==============================  =========================================
check                           bank (P3)
==============================  =========================================
equiv, rtl                      pass, 2590 registers' next states
frozen                          pass, 10 nets rerouted, no cell changed
structure, routing, drc, lvs    pass
slack, clocks, sdc, other       pass
electrical                      pass, worst slew 62.0 ps (as the base)
verdict                         SIGNOFF PARTIAL, every run item passes
==============================  =========================================

The verdict reads SIGNOFF PARTIAL, since ``--only`` leaves the other groups
out. The bank's worst slew is the SE pin of a register of ``g_entry[15]``, the
base's own. The top's sign-off of P4 was stopped while it still waited for the
sign-off lock and has not run, so its column is left out. Because the map
leaves the port buffer ``input106590`` and its net alone, its ``electrical``
group would fail on W9 as W9's own does. On W10, whose ECO buffers that port
at its pin, the stage passed with the same map, and sign-off did not run there
either.

Slack in ps by sign-off, base against ECO:

===========  ======  ==========  =========  ==========  =========  ==========  ==========
mode         corner  bank setup  ECO        bank hold   ECO        top setup   top hold
===========  ======  ==========  =========  ==========  =========  ==========  ==========
func         SS      +49.9       +50.3      +38.5       +38.5      +26.5       +37.5
func         TT      +238.8      +238.7     +24.5       +24.5      +173.8      +21.9
func         FF      +287.7      +287.7     +15.4       +15.2      +238.1      +9.9
func_fresh   SS      +81.7       +82.7      +38.5       +38.5      +59.9       +37.5
func_fresh   TT      +248.6      +249.1     +24.5       +24.5      +194.0      +23.7
func_fresh   FF      +293.0      +292.9     +16.3       +15.9      +253.0      +11.9
shift        SS      +4285.5     +4285.9    +38.5       +38.5      +250.8      +37.5
shift        TT      +4474.4     +4474.3    +24.5       +24.5      +553.5      +21.9
shift        FF      +4562.8     +4564.1    +15.4       +15.2      +720.8      +9.9
===========  ======  ==========  =========  ==========  =========  ==========  ==========

The top's columns are the base's alone. The bank's hold at FF falls by up to
0.4 ps on the path from ``entry_valid[13]`` into ``st_room``, whose clock leaf
now also clocks the new flop.

Scan coverage
-------------

The spare flops join no scan chain, so each new register is lost to scan
test, with the gates that only it feeds or reads: ``store_flushed`` in each of
the four banks and ``u_apb.rex_all`` at the top. A fix that ships this way
should list its new registers as a coverage loss.

What failed on the way
----------------------

On the earlier base, with the clusters placed after global placement, the
bank trial first made lookups in the cycle after a flush answer RETRY, with
the term ORed into each lane's retry. In front of ``s3_retry`` it cost the
lane-0 compare path 21 ps, to -0.6 ps. Moved onto the AO21's slack input, it
passed every check but electrical, since the flop's QN and a hold buffer drove
12 to 15 um of new wire to the nearest cluster at up to 122 ps of slew. The
trial moved to ``st_room``, which has a cluster within 3 um in both bases. At
the top, two new nets on B1 and B2 of one AO22 left three end-of-line
violations on M2 that three calls of the router did not mend, and the answer
lanes' valid bits, taken from INVx1 outputs 11 um away, reached 103 ps.

On run W7, an earlier build, the first top map took the write strobe's
complement ``u_apb._0347_`` to two pins of cluster 47 and the address
``u_apb._0344_`` to a third. In the stage's extraction the two nets reached 77
and 72 ps of slew at SS, from 20 and 31 ps in the base. That extraction reads
these nets within 3% of sign-off's, so the map was not sent to sign-off, and
with one pin on each net they came to 59 and 56 ps. On W9 the first map kept
to one pin a net and ran as it stands.

Not checked
-----------

The trial's sign-off leaves out the benches, gate-level runs, coverage and
mutants of the patched RTL, crossings, power and drop. The top was not tried
on a bank with its own ECO.
