wf-1: the working file placed by region
========================================

Release 1.1's picture shows the working file in a ring around the adders and the permute pipe.
We tried to place it by its data flow with a region in the placement script, on the netlist of commit 3a1f9fe (gated reads, narrow cells free), and judged each try at placement against the same netlist placed without a region.
The measures were the half-perimeter wire length, a switching-power estimate and the worst setup slack of the read ports.
The power estimate is OpenROAD's ``report_power`` at the typical corner with placement parasitics and the sign-off command's activity of the same netlist, pin by pin.
The read-port slack is the worst setup slack from ``u_wfile`` registers to the operand registers and to ``u_retire``, at SS.
All runs used 4 threads, and the baseline placement was rebuilt and came out identical.
The scripts that measured them were scratch scripts outside the flow.

Why the ring is there
---------------------

The ring is the placer's bit-sliced arrangement of the working file.
The 16 entries of one bit lie within about 14 um of each other, beside the same bit of the operand select and of retirement, while whole entries spread about 189 um round the ring.
That keeps short the nets that carry most of the wire: each bit's write data to its 16 entries and its four read-port outputs.
Only the per-entry controls run round the core, 276 nets of 21 to 100 pins with 10.6k of the working file's 50.6k um.

Tries
-----

The layout tool treated every region type, INCLUSIVE and SUGGESTED alike, as a fence: the working file was kept inside the box and every other unit out of it.
A region therefore cuts the working file from its operand and retirement bit slices, and the nets of 4 to 20 pins doubled in every try.

====  ============================================  ==================  =======================  ===============  ===========  ========
run   region                                        HPWL all /          routed wire, overflow    switching /      read ports   block
                                                    u_wfile (um)                                 total (mW)       (ps)         WNS (ps)
====  ============================================  ==================  =======================  ===============  ===========  ========
base  none                                          304,239 / 50,565    362,634 um, 31           5.107 / 46.21    +452.2       +126.8
V1    between the pipes' outputs and the operand    371,043 / 90,303    441,908 um, 299 (3 DRC)  5.874 / 47.14    +381.3       +106.1
      registers, INCLUSIVE
V2    strip west of column A's channel, INCLUSIVE   418,421 / 96,678    not routed               6.252 / 47.68    +405.0       +85.3
V3    around the datapath's centre, SUGGESTED       546,964 / 111,699   not routed               6.979 / 48.54    +399.0       +71.0
V4    working file, operand select and retirement   363,483 / 59,241    not routed               6.164 / 47.44    +347.1       +82.5
      in one region, INCLUSIVE
====  ============================================  ==================  =======================  ===============  ===========  ========

Every try lengthened the wires by 19 to 80%, raised the switching power by 15 to 37% and cost the read ports 47 to 105 ps.
In V4, with the three units in one box, the bit slices formed rings again inside it, which confirms the mechanism, and the permute pipe spilled round columns A and B.

Result
------

No region is kept, and the working file stays as the placer puts it.
The long per-entry controls are a question of the netlist (buffering or copying the entry selects and clock gates), not of a region.
Not tried: other random seeds of the placer, and routing V2 to V4.
