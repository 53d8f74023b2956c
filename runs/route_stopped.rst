route_stopped: detailed routing stopped from outside
====================================================

The first detailed routing of the base run started from the database of :doc:`grt_base` on 8 threads.
It was stopped from outside after 26 minutes, in the first pass at 80%::

    Completing 80% with 10558 violations.
    elapsed time = 00:26:09, memory = 24054.54 (MB).

The log ends there with no error from the router, and no process was left.
The marker count is normal for the first pass, so nothing in the design was at fault.
Detailed routing was started again from the same global route on 12 threads (route_base).
