Runs
====

Each row is one layout or sign-off run that decided something. Slack is
at the SS corner in func mode unless the record says otherwise, in ps.
Area is standard-cell area in um2, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - cells
