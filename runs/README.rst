.. ----------------------------------------------------------------------------
.. README.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Every run that decided something is listed below with the commit of its
inputs. Slack is at the slow corner with scan registers, 5% derates and the
specification's uncertainty, on ideal clocks and wires estimated from
placement. Overflow and DRC count are blank until a run reaches global or
detailed routing. Area is standard-cell area without SRAMs.

========================  ======  ==========  ==================  =========  ========  ========  ===  ===========  ==================================
Run                       Level   Commit      Stage reached       WNS (ns)   TNS (ns)  Hold      OF   DRC          Area (um2)
========================  ======  ==========  ==================  =========  ========  ========  ===  ===========  ==================================
first_count               lane    7c7a7e2     synthesis           n/a        n/a                                   262,227 (32 patterns)
first_count               top     7c7a7e2     synthesis           n/a        n/a                                   327,968
first_placement           lane    b9cdb51     detailed placement  +0.894     0.000                                 see record
first_placement           top     b9cdb51     detailed placement  +0.828     0.000                                 see record
========================  ======  ==========  ==================  =========  ========  ========  ===  ===========  ==================================

The records are:

* ``first_count.rst``: cell counts of the first synthesis and the choice of
  ``CHASE_PATTERNS``.
* ``first_placement.rst``: the first placement of both levels on the designed
  floorplan.
