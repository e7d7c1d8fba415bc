# The ECO's function checks in CI judge no layout, so they run with this
# file in place of the except list that the ECO's patch stage writes
# (build/eco/kemi_fre_eco.except.toml). It excepts no cell.
