include = ["signoff/slc_rev_e.toml"]

# DENSITY
# The kit's density rules measure the whole chip, so TopMetal2, which the chip owns above the block, can't reach its
# minimum here. They run on the filled GDS of every sign-off from this configuration, with that rule listed as
# open, while the level's own configuration signs the block off on the main rules.
[decks]
density = true
