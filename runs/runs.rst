..
   ------------------------------------------------------------------
   runs.rst  Table of layout runs
   ------------------------------------------------------------------

======================
Thirsk-SIC layout runs
======================

1 Runs
======

Each run that decided something is listed in the following table, with
the worst setup slack at SS in the functional mode by clock, the total
negative slack and the standard-cell area. Hold, overflow and DRC are given
once the runs reach them.

===============  =========  ==============  =========  ========  ========  =====  ====  ========  ===  ==============
Record           Stage      Repair          core (ps)  smp (ps)  apb (ps)  TNS    Hold  Overflow  DRC  Cells (um2)
===============  =========  ==============  =========  ========  ========  =====  ====  ========  ===  ==============
placement_first  placement  design          -64.3      +129.1    +4226.7   -77.4  n/a   n/a       n/a  not kept
placement_first  placement  design, setup   +20.4      +157.9    +4222.7   0.0    n/a   n/a       n/a  7,914
===============  =========  ==============  =========  ========  ========  =====  ====  ========  ===  ==============
