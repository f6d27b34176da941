place-0: first placement of the full design
===========================================

An early synthesis of the full RTL, before the lanes were balanced, gave 116,397 cells, of
which each lane took about 30,000 and detection 18,000. The lanes' eight 18x12 products
and four squares per cycle, mapped as plain ``*`` and ``+``, came out as slow ripple
structures because the ORFS speed script passes no delay target to ABC. The lane,
detection and profile RTL was then rewritten with Booth rows and registered carry-save
trees, which brought every unit to at least 100 ps of slack in unit synthesis.

The run recorded here placed a synthesis of the working tree from before those last
changes were committed, through timing-driven global placement, chain stitching and
repair with both corners loaded. The repair stage reported::

   [INFO RSZ-0098] No setup violations found
   worst slack max 47.41
   tns max 0.00
   Design area 22666 um^2 53% utilization.

The first version of the repair script stopped on ``report_worst_slack -corner``
(STA-0562), which this OpenROAD does not know, and was fixed. Nothing after repair
(detailed placement, clock tree, routing) ran in this run, and hold was not judged.
