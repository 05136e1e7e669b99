top-020: a wider setup margin after the tree
============================================

This run, in a scratch folder on 7 threads, took top-019's flow with a setup
margin of 25 ps in the repair after the tree instead of 10 ps, to make up for
the setup repair on the global routes that top-019 turned off. The ECO then
started from -18.0 ps of setup and -9.3 ps of hold in its own timing, against
-6.1 ps and -1.9 ps in top-019, so the wider margin bought nothing that
survived routing, and it was dropped. No sign-off check was run on it.
