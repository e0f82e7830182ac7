Contexts per lane
=================

The lane's size is set by ``NUM_CONTEXTS``. The first synthesis of every
level ran with 16 contexts, the planned value, and the lane came out well
under its planned 24,000 cells. The lane's own back end was also
synthesized at 8 and 32 contexts with the same script and constraints.

============= ================= ==========
contexts      lane cells        registers
============= ================= ==========
8             12,658            3,265
16            16,627            4,558
32            23,560            7,075
============= ================= ==========

The figures are synthesized cell counts before placement and repair, from
commit 3cf375e (16 contexts from the flow's own synthesis, 8 and 32 from
the same synthesis script run on the lane alone). 32 contexts is nearest
the plan, so the package now sets 32. The merge (19,363 cells against
18,000) and the top's own logic (7,015 against 10,000) are left as they
are, and the specification gives their synthesized sizes.

The change halves each context's stack to 8 entries and widens the
stack's top-of-stack select from 16 to 32 ways, which the lane's placed
timing must still close. The bench cases were regenerated from the model,
which reads the package, and every bench run but ``restart`` passes as
before (sign-off bench check, 11 of 12 runs).
