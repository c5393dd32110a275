Run 046: release 1.2 merged into the sources
============================================

Release 1.2 was made as an ECO, with its RTL, model and bench change kept as a
patch that make applied to a copy of the sources. For release 1.3 we applied
that patch to ``rtl/``, ``model/`` and ``tb/`` themselves (commit a57d409).
The patch applied cleanly, and the merged ``rtl/``, ``model/`` and ``tb/``
equal the patched copy that release 1.2's build made, file for file.

Equivalence. We ran the project's equivalence job
(``tools/eqcheck/run.sh``) from the working tree at a57d409, which reads the
merged ``rtl/`` as the reference, on release 1.2's patched netlist
(``build/eco/synth/inveruno_cfa.v``, synthesized from the patched copy of
e0c852e) with that synthesis run's hints. The checker found no difference and
accepted the proof, with ``scan_en`` held low, from a reset of all three
domains, and the 12 macros compared at their pins. Its verdict line is kept in
``tools/log_excerpts/merge_equivalence.log``.

Release 1.2's own run proved that netlist equal to the patched RTL, so the
merged RTL and release 1.2's patched RTL give the same design.

Bench. ``make bench`` on the merged sources passed all twelve runs, the four
bank tests of release 1.2 (``bank_disable``, ``bank_global``,
``bank_landing``, ``bank_reset``) included, which now run in the base bench
after the ``regs`` and ``reg_reset`` runs::

   pass test=workload
   pass test=lookup_burst
   ...
   pass test=regs
   pass test=random,seed=1
   pass test=random,seed=2

The workload run gave the same figures as release 1.2 (``fill_gbps 14.40``,
``forward_gbps 14.40``, ``cycles 2145``).

What was not run here: the sign-off of the merged sources alone. The sign-off
of release 1.3, which holds the merge, stands in run 048 and later.
