Release 1.3 rebuilt from its commit
===================================

Release 1.3 is two ECOs on release 1.1's layout, and its patches and ECO scripts left
the head when release 2.0's sources took both patches in. ``make release-1v3`` checks out
release 1.3's commit ``c8f4e12`` as a git worktree under ``build/release_1v3/tree``, runs
that commit's own ``make signoff`` with 8 threads, and compares the three final DEFs with
the hashes that release 1.3's run recorded. A checkout without the commit stops with a
message. CI does not run it.

Run rebuild13 was made at commit ``0d86eea`` with an empty build folder and an empty home
folder, beside the area work of release 2.0 on the same machine. It ended with exit
status 0 after 6,352 s (106 minutes). The worktree sits beside the project, not in it, so
the sign-off compares no lock and marks that check not applicable, as release 1.3's own
release run did from its clean clone.

.. code-block:: text

   SIGNOFF PASS chubut_ddc_1v3: 30 passed; not applicable: lock, rebuilt, levels, faults
   lockstep: PASS: all 9 runs match release 1.0
   lockstep: PASS: all 12 runs match release 1.2 outside the masks
   release 1.3: build/chubut_ddc/final/chubut_ddc.def 9d70f977c4329323723d79396af580a439d94651bd4dc045c93341949f8f0340 equal
   release 1.3: build/chubut_ddc_eco/final/chubut_ddc.def f6c8e7db3452bdad9aab689521452b1f3637e743493e50f62bbee2370993f691 equal
   release 1.3: build/chubut_ddc_1v3/final/chubut_ddc.def d7dd9e3cb849d7d78b198e78b17e1e2423f868406471b448086c100c19ce3a4d equal

Every own check of release 1.3 and each of its failing cases ended as it must (Gray
spread, clock report, scan shift, four-state, ``lms-bad``, the views check on damaged
views, and the lockstep against releases 1.0 and 1.2 with their failing cases).
