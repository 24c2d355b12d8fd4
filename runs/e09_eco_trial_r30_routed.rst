e09 both ECO steps on r30's routed layout (trial)
=================================================

Run r30's routed and filled layout of revision 1.1 (``eco.odb``, commit 4dfd527's RTL)
was signed off in r30's record. It is not the layout that revision 1.1 will be signed off
on (run r31 lays the base out again), but it is the first routed one, so both ECO steps
ran on it from commit b72c803 to see ECO 1's count with the hold buffers that a routed
base needs:

.. code-block:: text

   make eco-step-eco1_alternate eco-step-eco2_trunc_flag \
     ECO_START=<r30>/flow/eco.odb ECO_BUILD=<trial> NUM_CORES=2

The steps judge their hold buffers on placement estimates, as always. Nothing was routed
or signed off, so no figure here is a figure of the ECO revision.

ECO 1
-----

.. code-block:: text

   eco1: 127 gates of 127 mapped
   eco1: 143 cells added
   eco1: hold round 1, 105 changed flop inputs, 7 buffers added
   eco1: hold at g_port\[6\].u_output_port.credit_count\[1\]$_SDFF_PP0_/SI left at 10.0 ps (setup 872.5 ps, 0 of 150 cells left)
   ... six more flop inputs left between 10.8 and 19.8 ps
   eco1: 7 hold buffers, worst hold of the changed flop inputs 10.0 ps on placement estimates
   cells added: 150 (at most 150)
   instances moved: 0 (at most 1253, 1% of the placed instances)
   gates turned or resized in place: 28
   check PASS: 0 differences

On the routed base ECO 1 needs two hold buffers more than on r30's ``grthold`` layout
(run e08) and reaches the limit of 150 cells exactly; seven changed flop inputs keep
between 10.0 and 19.8 ps of hold slack on the estimate, short of the step's 20 ps margin,
because no cell is left. None of them fails hold on that estimate.

ECO 2
-----

On ECO 1's layout:

.. code-block:: text

   eco2: 58 gates of 58 mapped
   eco2: 69 cells added
   eco2: 3 hold buffers, worst hold of the changed flop inputs 21.7 ps on placement estimates
   cells added: 72 (at most 150)
   instances moved: 0 (at most 1254, 1% of the placed instances)
   gates turned or resized in place: 3
   check PASS: 0 differences

Both checks compare the step's netlist with the RTL carrying the patch by simulation and
found no difference.
