from ring import HOP_MASK, Frame, RingStation, answering_stop, pass_chain


def test_read_is_answered_once_and_names_its_stop():
    stations = [RingStation(counters={"issued": 1000 + number}) for number in range(4)]
    frame = pass_chain(stations, Frame(write=False, hops=1, address=0x08))

    assert frame.data == 1001
    assert frame.hops == HOP_MASK - 2
    assert answering_stop(stations, frame.hops) == 1

    # an answered frame passed in again is taken by no stop
    again = pass_chain(stations, frame)
    assert again.data == 1001
    assert again.hops == frame.hops - 4


def test_write_lands_in_the_addressed_stop_only():
    stations = [RingStation() for _ in range(4)]
    pass_chain(stations, Frame(write=True, hops=2, address=0x00, data=0x3))

    assert [station.control for station in stations] == [0x2, 0x2, 0x3, 0x2]


def test_unused_and_read_only_addresses():
    station = RingStation(counters={"bank_conflicts": 7})

    assert station.forward(Frame(False, 0, 0x3F)).data == 0
    station.forward(Frame(True, 0, 0x0D, 99))
    assert station.forward(Frame(False, 0, 0x0D)).data == 7
    assert station.forward(Frame(True, 0, 0x01, 0x1FF)).hops == HOP_MASK
    assert station.bank_priority == 0xFF


def test_frame_word_round_trip():
    frame = Frame(True, 300, 0x0A, 0xDEADBEEF)
    assert Frame.from_word(frame.word()) == frame
