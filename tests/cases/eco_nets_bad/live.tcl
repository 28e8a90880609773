# A live-net table with three faults: a net of the wrong bit, a copy of the
# wrong polarity and a driver that is not the net's
set live {
    word_3          net9463     place9480
    data_3_n        _22260_     u_registers._55881_
    crc_none_0      _00689_     u_registers._57720_
    framing_none    net10624    place10641
}
