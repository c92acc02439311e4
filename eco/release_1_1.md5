# release 1.1 databases of R14, the closing pass of commit 8712c58, which R13's build had too
9222c809b26a98e9245403c5bcdab707  build/lro_slice/synth.v
b57acca168d78532a9d562b4661577c8  build/lro_slice/place.odb
068b7a68154ed5408726f73ed626c35a  build/lro_slice/cts.odb
11026ec28d70e67aa0e711db1dc21272  build/lro_slice/stitch.odb
fe6acd68394e784bf46339ecb08ef2ce  build/lro_slice/eco.odb
6bb614ca0ab467bdbfef43b937a10ec4  build/lro_slice/grt.odb
cf6ce13124d6507f597bde95aa1d0168  build/lro_slice/route.odb
ae5bd87893723886df8f3d5309573231  build/lro_slice/final.odb
9f0e1de6024b1ff8d7d1838417eefc6b  build/lro_slice/final.v
ea05b707b655b437d346b7fd58958259  build/lro_slice/final.def
67397b38172abd098da4e8c0987905b6  build/lro_top/synth.v
5ffc9447e678b55e20b1f58e4f04a687  build/lro_top/pdn.odb
1f88d32b1ebb40dec588c32c2a3fdffa  build/lro_top/cts.odb
d7d346c6ebffb1b8ae90f42c017a8ae1  build/lro_top/stitch.odb
856e1b2049e63bbf67af96ad6e266d3f  build/lro_top/eco.odb
b6ed50d44f59fa111a36e1bee25475de  build/lro_top/grt.odb
63a4ee671928de9fb7e660a0415677b7  build/lro_top/route.odb
f96f1c9d10d3df5708c4875543aa0dee  build/lro_top/route_eco.odb
1bc7831a294684699e3b9827c2aa4663  build/lro_top/final.odb
5593756698158565acb4ff85bc549b7c  build/lro_top/final.v
490b7f92217dd4021046150721461852  build/lro_top/final.def
