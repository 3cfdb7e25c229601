# Falaise-TCR, IHP SG13G2: the kit's density rules, after fill, on a final layout, run on their own
# (signoff run signoff/falaise_ihp_density.toml -D layout=DIR --only drc --out DIR). The sign-off
# configurations leave them out; the block's keep-out holds no fill by the specification.

include = "signoff/falaise_ihp.base.toml"

[decks]
density = true
extra_rules = false
