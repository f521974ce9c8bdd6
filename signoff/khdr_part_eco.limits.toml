# the metal-change configuration of the partition holds the same limits
include = "signoff/khdr_part.limits.toml"
