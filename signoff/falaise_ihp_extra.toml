# Falaise-TCR, IHP SG13G2: the sign-off checks with the kit's extra DRC rules in, run on their own
# (signoff run signoff/falaise_ihp_extra.toml --only drc), since they take most of an hour on one core

include = "signoff/falaise_ihp.base.toml"
