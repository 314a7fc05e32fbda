ECO 1
=====

ECO 1 added the issue limit of six bursts and the stray-response error to
the routed release 1.1.1 as a scripted change of its final database. It was
released as 1.2.1. Release 1.3 carries the same logic in ``rtl/`` and ``tb/``
and was laid out again, and release 1.4 builds on that layout with an ECO of
its own in the flow's ECO stage, so nothing here is part of the build or of
CI.

The patches, the layout scripts, the make steps in ``make/`` (with
``tools/eco.mk``) and the sign-off configuration ``pamba_fbc_eco1.toml`` run
as they stand at commit 5612f6c, where ``make signoff`` builds release 1.1.1
and ECO 1 on it and signs off both. The configuration and the make steps
stood in ``signoff/`` and ``checks/`` there.
