ECOs after release 1.0
======================

Release 1.0 (tag v1.0) stays buildable as it is: its RTL, constraints and layout scripts are not edited
afterwards, so ``make`` rebuilds its routed databases exactly. A later change goes in either as a new release,
with a new freeze and a whole sign-off, or as an ECO in this folder.

An ECO has a folder of its own, ``eco/NAME/``, holding:

- a script that opens the released level's final database, makes the change and writes the patched layout,
  with any touched nets routed again;
- any RTL or test change as a patch, which make applies to a copy of the tree, never to the released files;
- its own sign-off configuration, ``eco/NAME/LEVEL.toml``, which includes the same locked limits, lists the
  released cells and nets that must not move in a ``[frozen]`` table and states the ECO's own targets.

No ECO has been made on release 1.0.
