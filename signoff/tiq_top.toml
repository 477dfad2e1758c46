include = "signoff/tiq_top.limits.toml"
design = "designs/tiq_top.json"

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]
