.. ==========================================================================
.. README.rst: table of runs of block tcc
.. ==========================================================================

================
tcc runs
================

Every run that decided something has a record beside this table. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty,
from placement parasitics until the design is routed. WNS and TNS are for
the flow SDC, which models the planned SRAM clock offset before the clock
tree; the functional sign-off SDC is given in the records.

.. table:: Runs

   ===  ==========  ===============  ========  ========  =========  ========  =====  ==========================
   Run  Commit      Stage reached    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area
   ===  ==========  ===============  ========  ========  =========  ========  =====  ==========================
   01   0fe9d20     synthesis        --        --        --         --        --     45,997 cells (3 lanes)
   02   9fddd6c     placement        -0.247    -4.12     +0.069     --        --     4.0 mm2 core, 48.7%
   03   6bb86a2     placement        -0.345    -0.446    +0.069     --        --     4.01 mm2 core, 46%
   ===  ==========  ===============  ========  ========  =========  ========  =====  ==========================

Run 03 (``03_ci_placement.rst``) is the continuous-integration flow (``make ci``) in a clean clone.
Global routing has not been run, so there is no overflow figure yet, and
there is no layout to check for DRC.
