# the metal-change configuration of the top holds the same limits
include = "signoff/khdr_top.limits.toml"
