First synthesis and the choice of STAGE_DEPTH
=============================================

We synthesized both levels once for each ``STAGE_DEPTH`` from 3 to 6, with
``make slice-synth`` and ``make top-synth`` (ORFS Yosys with the slang
frontend, WC corner, the scan-friendly flop set, 2 or 4 threads). Each depth
was built in a scratch copy of the tree in which only ``rtl/lsu_pkg.sv`` was
changed. The tree was the one of commit 36dd0c3 without its one-line change to
the return launch condition, which touches neither the slice nor more than a
few spine cells.

Counts are Yosys's ``cells`` line of ``synth_stat.txt``. The top netlist holds
the spine, with the four slices as black boxes.

============== =========== =========== =============
STAGE_DEPTH    lsu_slice   spine       whole design
============== =========== =========== =============
3              18,512      48,731      122,779
4              20,002      49,305      129,313
5              21,169      50,671      135,347
6              22,501      50,237      140,241
============== =========== =========== =============

The slice is nearest its planned 21,000 at ``STAGE_DEPTH`` = 5 (169 cells
over), so 5 is the setting from commit 36dd0c3 on. The spine stays between
48,700 and 50,700 whatever the depth, 2.7 to 2.8 times the planned 18,000.
At depth 4 it has 13,377 ``DFFHQNx1`` and 9,248 ``INVx1``:

.. code-block:: text

    49305 7.27E+03 cells
    13377  3.9E+03   DFFHQNx1_ASAP7_75t_L
     9248  404.508   INVx1_ASAP7_75t_R
     3462  302.856   NAND2x1_ASAP7_75t_R

A count of register bits by module before flattening gives about 9,100 in
named registers (line port 2,096, return 1,096, the four slice ports 1,090
each, issue 1,044) and the rest in the load table, replay queue and miss
table, which Yosys maps to flip-flops. The spine count is an open item.
