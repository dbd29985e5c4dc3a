Retired ECO stages
==================

release13/ holds the functional ECO stages of releases 1.1 to 1.3 as they stood before release 2.0 folded
their patches into rtl/, tb/ and model/: the RTL and bench patches, the ECO make includes and scripts of
both levels, their sign-off configurations and designs, at the paths they had then. They run at their own
commits, where ``make signoff`` builds them: release 1.1 at f9e8872, release 1.2 at da5f7b9, release 1.3 at
e4362cf (which rebuilds release 1.0 and applies the three stages). No make target, check or CI step of
later commits reads this folder. The hook that they took from the tools folder is kept in tools/retired/.

Releases 2.0 to 2.3 are new runs of both levels from the RTL, and no ECO patch or metal change of an
earlier layout is needed by them.
