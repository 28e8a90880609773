# A live-net table with three faults, in the names of release 1.3's patched
# synthesis netlist: a copy of the wrong polarity, a driver that is not the
# net's and the D input of the other index bit
set live {
    accept_n       _22289_     u_credit._55916_
    taken          _22286_     u_credit._55912_
    index_0_next   _09861_     u_parser._64431_
    keep           _22281_     u_bist_completion._55908_
}
