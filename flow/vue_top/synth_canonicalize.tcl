# The black-box tiles keep the parameters that slang elaborated, generate variables included, and OpenSTA
# can't read a parameterized instance of a LEF macro. The top never overrides them, so they are dropped.
setparam -unset BANKS -unset bank -unset lane t:vue_tile
