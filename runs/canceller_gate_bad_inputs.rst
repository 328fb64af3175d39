Gate and equivalence on bad inputs
==================================

The placed partition gate (``scripts/check_placed.tcl``) and the
equivalence jobs were each run once on inputs made wrong on purpose, to see
them fail. The inputs were made in ``build/canceller/scratch`` from the
placed database of the first placement.

Gate
----

A copy of ``3_3_place_gp.odb`` had ``u_mem_corr_re`` moved 300.001 um west,
onto ``u_mem_power`` and off the 5 nm grid, and one flop's ``VDD`` pin
disconnected. It was read with a copy of the constraints whose output delays
were removed. The gate exited 1::

   check_placed: FAIL timing: unconstrained endpoints
       Warning: There are 39 unconstrained endpoints.
   check_placed: FAIL macros: u_mem_corr_re.u_macro at (427.369, 373.33) is off the 5-unit grid
   check_placed: FAIL macros: u_mem_corr_re.u_macro overlaps u_mem_power.u_macro
   check_placed: FAIL supply: 1 supply pins on no supply net
   check_placed: FAILED with 4 failures

A second database, floorplanned with the memory grid left out of
``pdn.tcl``, failed on the supply nets, since the memories' Metal4 pins were
then joined to nothing::

   check_placed: FAIL supply: net VDD is not joined in one piece (PSM-0069)
   check_placed: FAIL supply: net VSS is not joined in one piece (PSM-0069)

A constraints file with a port and a pin that do not exist failed on the
stand-in design used for bring-up, with 3 constraints that match nothing.

Equivalence
-----------

In a copy of the job folder of the placed netlist, one ``sg13g2_nand2_1``
(``_18817_``) was changed to ``sg13g2_nor2_1``. The functional job ended
with exit 1 (not equivalent) after 25 s, against exit 0 (equivalent) on the
netlist as written.

========================================  ===============  ==============
Input                                     Gate             Equivalence
========================================  ===============  ==============
placed partition as built                 PASSED, exit 0   exit 0
moved macro, open pin, no output delays   4 failures       not run
no memory grid                            2 failures       not run
one gate changed                          not run          exit 1
========================================  ===============  ==============
