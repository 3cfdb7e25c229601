# Falaise-TCR sign-off, IHP SG13G2

include = "signoff/falaise_ihp.base.toml"

# The kit's extra rules run on one core for most of an hour at this size.
# Leave them out, as a release of a block over 10,000 cells does.
[decks]
extra_rules = false

# The kit's density rules, which the block meets alone with its decap cells and metal fill
density = true
