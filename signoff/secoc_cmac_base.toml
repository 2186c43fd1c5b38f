# Base revision: egress stream on the east edge

[[mode]]
name = "func"
sdc = ["constraints/secoc_cmac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/secoc_cmac_shift.sdc"]
