Strict antenna check
====================

The partition's abstract carries no antenna values, and the kit's antenna deck takes a net as protected when a
diode is anywhere on it, also where only a higher metal joins the diode to the gate. Nets across the partition's
edge could then break the rule in the GDS while the router's check and sign-off's antenna check pass.
``make antenna-strict`` writes a copy of the kit's deck into build/checks/antenna in which each layer's ratio
is zero only where that layer already joins a diode of over 0.16 um2, and the flag of a diode anywhere on the
net no longer protects it (scripts/antenna_strict.py, which fails if any of its edits does not apply exactly
once). Any marker fails the check. ``make antenna-strict-bad`` shows that a report with one marker and a file
that is no marker database both fail, and CI runs it.

The check ran once on the release layouts of commit 8b06cf2 (run antenna-1), two threads each, before it became
a make target, with the same three edits made by sed:

========== ======================= ======= =======
level      GDS (SHA-256)           markers time
========== ======================= ======= =======
partition  6fcc3cbb82150077        0       12 min
top        d3d13a9b2e75ba4e        0       32 min
========== ======================= ======= =======

``make signoff`` runs it beside the sign-off runs, on the layouts that it builds.
