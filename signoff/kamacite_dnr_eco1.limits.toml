include = "signoff/kamacite_dnr.limits.toml"
