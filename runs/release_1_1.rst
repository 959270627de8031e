===========
Release 1.1
===========

Release 1.1 carries the met5 straps of 4.8 um (run record Grid fed at the
strap ends) and is otherwise the design of release 1.0. It is made as release
1.0 was: ``make signoff`` from a clean clone of the release commit, a
comparison of every figure of the README with that run's report and logs,
and ``signoff run signoff/grooming_switch.toml --release`` in the same clone.
The clone lies in the project's parent folder, so the lock check compares the
project's copies with the locked files. ``build`` is linked to an empty
folder and HOME set to an empty folder.
