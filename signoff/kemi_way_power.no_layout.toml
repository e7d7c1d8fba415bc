# The top's and the ECO's function checks in CI and the top's early run
# (make top-early) run no power check, so they read this file in place of
# the ways' power that make way-power writes from the way's sign-off report
# (build/kemi_way_power.toml). It gives the ways no figure.
