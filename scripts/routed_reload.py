# nextpnr --run script: time a routed design again without changing it.
# The global router routes its nets again on a reload and fails on their stored routes,
# so they are ripped up first and routed by it as before. Every other net keeps its route.
names = []
for item in ctx.nets:
    driver = item.second.driver.cell
    if driver is not None and driver.type == "DCCA":
        names.append(item.first)
for name in names:
    ctx.ripupNet(name)
print(f"routed_reload: {len(names)} global nets routed again")
ctx.route()
