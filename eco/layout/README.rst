ECO stages of releases 1.1 and 1.2
==================================

These are the layout stages, make includes, scripts, tests and sign-off
configurations of the two ECO releases: the functional ECO of release 1.1 on
the routed 1.0 layout of both levels, and the metal-only change of release 1.2
on the final 1.1 top. Each file stands here at the path that it had in the
repository, below ``eco/layout``.

No delivered layout is built from them. Releases 1.3, 2.1 and 3.1 take the
partitions of releases 2.0 and 3.0 and implement the top again, so the build
and CI no longer include these files. They run at commit ``86c65f9``, where
``make release RELEASE=1.1`` and ``make release RELEASE=1.2`` rebuild both
layouts and compare them with their records in ``runs/releases``. The RTL,
model, case and bench patches of both releases stay in ``eco/1.1`` and
``eco/1.2``, since the sources of every later release are built along them.
