# Pair hash of the service map

The service map has five one-way tables, and a pair key can sit only in its five places, so
the hash decides whether 2,048 pairs can always be placed. The first masks gave each set bit
`j` of every table port bit `j`, tenant bit `8 - j` and one quotient bit, and tables 1 to 4 one
more lower tenant bit. Every fill of 2,048 keys placed, but the churn of tenant and port
ranges did not: the placement run (`make -C model service_place`, on 5c72497) found no place
for 36,424 of 11,303,896 adds. The hash is linear, and five independent key differences
changed none of the five sets (tenant bit 9 with port bit 0, tenant bit 8 with port bit 0,
tenant bit 6 with port bit 2, tenant bit 5 with port bit 3, and one in the side, protocol and
port bits), so 32 keys shared every set of five places. The smallest failing set was six
pairs of network-side TCP: tenant and port 0/80, 32/88, 64/84, 256/81, 512/81 and 768/80,
all in sets 81, 336, 208, 81 and 84 of tables 0 to 4.

The cause is that all five tables paired the same port bit with the same tenant bit. The new
masks keep tenant bit `8 - j` in row `j`, which the ranges need, but tables 1 to 4 add two
lower port bits to each row, so a port bit moves a different combination of sets in each
table, and tenant bits 8 and 9 sit in three rows of each table chosen apart. The masks are
drawn under these rules by `scripts/pair_masks.py` with a fixed seed. Before committing them
we ran a churn search outside the repository over the same kinds of sets at three seeds of
the draw, and all three placed everything. The model's placement run then gave:

| Masks | Adds | Failures to place | Keys sharing each set of five places | Longest path |
|---|---|---|---|---|
| first (5c72497) | 11,303,896 | 36,424 | 32 | |
| drawn (a1ad177) | 11,340,320 | 0 | 1 | 3 moves |

The full table of the second run is in `runs/model_service_place.md`. Each set bit now takes
up to eight key bits, at most three LUTs, against four key bits before.
