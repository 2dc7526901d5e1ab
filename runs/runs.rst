Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
with scan flops, clock gates, 5% OCV and 250 ps setup uncertainty in. Area is
the standard-cell area without macros. A dash means not run at that stage.

=================  ===========  ==========  ========  ==========  ==========  =====  ==========
run                stage        WNS (ns)    TNS (ns)  hold (ns)   overflow    DRC    area (um2)
=================  ===========  ==========  ========  ==========  ==========  =====  ==========
slice placement 1  placed       -2.97       n/a       not read    not run     -      see record
slice placement 2  placed       -0.15       n/a       not read    not run     -      327,878
slice placement 3  placed       -1.23       -1.62     not read    not run     -      see record
slice placement 4  placed       +0.08       0         not read    0 (trial)   -      see record
slice placement 5  placed       +0.08       0         not read    not run     -      see record
slice placement 8  placed       +0.14       0         -0.45 (a)   not run     -      308,860
slice route 1      routed       -1.07 (b)   n/a       -0.036 (b)  0           0 (c)  343,767
slice route 2      routed, ECO  +0.075 (b)  0         +0.074 (b)  0           0 (f)  345,012
top placement 1    placed       +0.87 (d)   n/a       not read    not run     -      see record
top placement 3    placed       -1.19       -43.36    +0.03 (e)   not run     -      254,901
top placement 4    placed       +1.106      0         +0.041 (e)  see record  -      255,600
top placement 5    placed       +0.872      0         +0.038 (e)  not run     -      see record
slice route 3      routed, ECO  -0.071 (b)  n/a       not read    0           -      345,150
slice route 4      routed, ECO  -0.582 (b)  -9.09     +0.068 (b)  0           0 (g)  344,787
top placement 6    placed       +0.413      0         see record  not run     -      255,399
top route 1, 9a    routed, ECO  pass (h)    0         pass (h)    0           (i)    see record
top route 1, 13    global rt.   not read    n/a       not read    9,665       -      see record
slice route 5      routed, ECO  +0.279 (b)  0         +0.068 (b)  0           0 (g)  344,845
top route 2        routed       not read    n/a       not read    0           0 (j)  see record
top route 3        routed, ECO  +0.079 (k)  0         +0.075 (k)  0           0 (k)  319,485
top route 4        routed, ECO  +0.504 (l)  0         +0.079 (l)  0           0 (l)  319,390
closing, slice     routed, ECO  +0.244 (b)  0         +0.055 (b)  0           0 (g)  342,452
closing, block     ECO 2        +0.523 (m)  0         +0.026 (m)  0           0 (m)  321,651
column lane trial  routed       not read    n/a       not read    0           0 (n)  see record
ECO 3 trial        ECO 3        +0.350 (o)  0         +0.094 (o)  0           -      see record
closing 2, slice   routed, ECO  +0.244 (b)  0         +0.055 (b)  0           0 (g)  342,452
closing 2, block   ECO 3        +0.602 (p)  0         +0.112 (p)  0           0 (p)  321,789
release 1, slice   routed, ECO  +0.269 (b)  0         +0.036 (b)  0           0 (g)  344,339
trunk trial        global rt.   +0.063 (q)  n/a       +0.060 (q)  0           -      see record
release 1, block   routed       -0.533 (r)  -2.55     -0.030 (r)  0           0 (r)  312,334
release 2, slice   routed, ECO  +0.269 (b)  0         +0.036 (b)  0           0 (g)  344,339
release 2, block   ECO 3        +0.326 (s)  0         +0.092 (s)  0           0 (s)  314,303
release 3, slice   routed, ECO  +0.269 (b)  0         +0.036 (b)  0           0 (g)  344,339
release 3, block   ECO 3        +0.309 (t)  0         +0.076 (t)  0           0 (t)  314,474
release 4, slice   routed, ECO  +0.165 (u)  0         +0.041 (u)  0           0 (u)  346,002
release 4, block   ECO 3        +0.349 (u)  0         +0.087 (u)  0           0 (u)  314,548
release 5, slice   routed, ECO  +0.266 (v)  0         +0.036 (v)  0           0 (v)  346,427
release 5, block   ECO 3        +0.304 (v)  0         +0.092 (v)  0           0 (v)  313,868
=================  ===========  ==========  ========  ==========  ==========  =====  ==========

(a) Hold before the clock tree, at an SRAM data input with 0.95 ns library
hold; hold is repaired after the tree.

(b) From the whole sign-off run on the routed slice, with its own extraction;
hold at the fast corner.

(c) Router violations. The kit's DRC deck did not run cleanly on that GDS, see
the record.

(d) On an outline view of the slice without timing.

(e) Fast-corner hold before the clock tree, on views of the slice.

(f) Router violations. The kit's DRC deck passed on ECO round 1; the whole
sign-off of round 2 had not finished its DRC when the record was written.

(g) The kit's DRC deck through the whole sign-off, 0 violations; LVS passed.

(h) Sign-off timing of the ECO database of trial 9a, on the slice views of
*Slice route 2* (910.98 um tall).

(i) Router violations 0; the GDS merged a slice of another outline, so DRC
was not run on it.

(j) Router violations after four passes of detailed routing, on the slice
views of *Slice route 4*; not finished to GDS.

(k) From the whole sign-off run on the hand-off database, which is SIGNOFF
OPEN with its IR drop listed in ``signoff/pending``; hold at the fast corner;
DRC by the kit's deck.

(l) From the whole sign-off run on the ECO database, with the TopMetal1
trunks; it fails only ``levels`` (the slice RTL changed after its views) and
``record``; hold at the fast corner; DRC by the kit's deck.

(m) From the block's whole sign-off of ECO round 2 with ``--record``,
SIGNOFF PASS; hold at the fast corner; ``--release`` passed on the same
database.

(n) Router violations of one ``detailed_route`` call on the closing run's
global route without the column's west via stacks; no antenna rounds, GDS or
sign-off.

(o) Sign-off timing alone (``--only timing``) of round 3 with the 20%
capacitance margin, on the closing run's database; hold at the fast corner.

(p) From the block's whole sign-off of ECO round 3 with ``--record``; hold at
the fast corner; DRC by the kit's deck.

Runs 1 to 7 of the slice used a stale netlist from the first RTL at
``PROB_W`` = 16 (see *Slice placement 8*), so only run 8 stands for the
current design. Each record is in ``runs/`` under the run's name.

(q) The flow's own estimate after the repair at global route, on the placed
block of *Release run 1*, with the channel-leaf trunk (*Trunk channel
trial*).

(r) From a whole sign-off of the routed block before its ECO rounds
(``build/signoff/aqm_top_base_full`` of *Release run 1*): SIGNOFF FAIL, with
the faults that its record lists; hold is output hold at the fast corner;
DRC by the kit's deck, 0 violations; LVS passed.

(s) From the block's whole sign-off of ECO round 3 with ``--record`` in
*Release run 2*, SIGNOFF PASS; hold at the fast corner; DRC by the kit's
deck.

(t) From the block's whole sign-off in the release run of 1.1 (``make
signoff`` of ``a504d16`` from a clean checkout), SIGNOFF PASS with
``record``; hold at the fast corner; DRC by the kit's deck.

(u) From the sign-off of each level with ``--record`` in *Release run 4*;
hold is at the fast corner.

(v) From the sign-off of each level with ``--record`` in *Release run 5*,
the layout of the present RTL; hold is at the fast corner.
