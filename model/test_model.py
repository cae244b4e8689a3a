#!/usr/bin/env python3
# Hit clusterer model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import hitclust_model as model


def make(window=100, late_band=256, idle_limit=1024):
    clusterer = model.Clusterer()
    clusterer.window = window
    clusterer.late_band = late_band
    clusterer.idle_limit = idle_limit
    return clusterer


def feed(clusterer, hits):
    return [clusterer.hit(column, row, stamp % model.STAMP_MOD, tot) for column, row, stamp, tot in hits]


def result(clusterer):
    clusterer.flush('flush')
    return sorted(tuple(cluster.words()) for cluster in clusterer.closed)


def header(count, first):
    return 1 << 31 | count << 14 | first % model.STAMP_MOD


def member(column, row, tot, offset):
    return column << 23 | row << 15 | tot << 5 | offset


def cluster(first, *members):
    return (header(len(members), first),) + tuple(sorted(member(*m) for m in members))


def test_lone_hit():
    clusterer = make()
    feed(clusterer, [(40, 50, 1234, 7)])
    assert result(clusterer) == [cluster(1234, (40, 50, 7, 0))]


def test_two_neighbours():
    clusterer = make()
    feed(clusterer, [(5, 5, 10, 1), (6, 5, 12, 2)])
    assert result(clusterer) == [cluster(10, (5, 5, 1, 0), (6, 5, 2, 2))]


def test_diagonal_neighbour():
    clusterer = make()
    feed(clusterer, [(5, 5, 10, 1), (6, 6, 11, 2), (8, 6, 12, 3)])
    assert result(clusterer) == sorted([cluster(10, (5, 5, 1, 0), (6, 6, 2, 1)), cluster(12, (8, 6, 3, 0))])


def test_merge_of_three():
    clusterer = make()
    feed(clusterer, [(12, 10, 20, 2), (10, 10, 21, 1), (11, 12, 25, 3), (11, 11, 30, 4)])
    assert len(clusterer.open) == 1
    assert result(clusterer) == [cluster(20, (10, 10, 1, 1), (12, 10, 2, 0), (11, 12, 3, 5), (11, 11, 4, 10))]


def test_merge_of_four():
    clusterer = make()
    feed(clusterer, [(9, 9, 0, 1), (11, 9, 1, 2), (9, 11, 2, 3), (11, 11, 3, 4), (10, 10, 4, 5)])
    assert result(clusterer) == [cluster(0, (9, 9, 1, 0), (11, 9, 2, 1), (9, 11, 3, 2), (11, 11, 4, 3), (10, 10, 5, 4))]


def test_edges_and_corners():
    clusterer = make()
    feed(clusterer, [(0, 7, 0, 1), (255, 7, 0, 2), (9, 0, 0, 3), (9, 255, 0, 4),
                     (0, 0, 1, 5), (255, 255, 1, 6), (255, 0, 1, 7), (0, 255, 1, 8),
                     (1, 1, 2, 9), (254, 254, 2, 10)])
    expected = [cluster(0, (0, 7, 1, 0)), cluster(0, (255, 7, 2, 0)), cluster(0, (9, 0, 3, 0)),
                cluster(0, (9, 255, 4, 0)), cluster(1, (0, 0, 5, 0), (1, 1, 9, 1)),
                cluster(1, (255, 255, 6, 0), (254, 254, 10, 1)), cluster(1, (255, 0, 7, 0)),
                cluster(1, (0, 255, 8, 0))]
    assert result(clusterer) == sorted(expected)


def test_window_boundary():
    clusterer = make(window=100)
    feed(clusterer, [(30, 30, 0, 1), (31, 30, 100, 2)])
    assert len(clusterer.open) == 1
    feed(clusterer, [(32, 30, 201, 3)])
    assert len(clusterer.closed) == 1
    assert result(clusterer) == sorted([cluster(0, (30, 30, 1, 0), (31, 30, 2, 31)), cluster(201, (32, 30, 3, 0))])


def test_late_band_boundary():
    clusterer = make(late_band=256)
    feed(clusterer, [(60, 60, 5000, 1)])
    kinds = feed(clusterer, [(61, 60, 5000 - 256, 2)])
    assert kinds == ['late'] and clusterer.late_count == 1 and clusterer.reference == 5000
    kinds = feed(clusterer, [(62, 60, 5000 - 257, 3)])
    assert kinds == ['jump'] and clusterer.late_count == 1
    assert clusterer.reference == 5000 + model.STAMP_MOD - 257
    assert result(clusterer) == sorted([cluster(5000, (60, 60, 1, 0), (61, 60, 2, 0)),
                                        cluster(5000 + model.STAMP_MOD - 257, (62, 60, 3, 0))])


def test_late_band_off():
    clusterer = make(late_band=0)
    feed(clusterer, [(60, 60, 5000, 1)])
    assert feed(clusterer, [(61, 60, 4999, 2)]) == ['jump']
    assert clusterer.late_count == 0 and len(clusterer.closed) == 1


def test_late_hit_offset():
    clusterer = make(window=100)
    feed(clusterer, [(70, 70, 1000, 1), (71, 70, 1020, 2)])
    assert feed(clusterer, [(72, 70, 900, 3)]) == ['late']
    assert result(clusterer) == [cluster(1000, (70, 70, 1, 0), (71, 70, 2, 20), (72, 70, 3, 20))]


def test_jump_closes_everything():
    clusterer = make(window=4095)
    feed(clusterer, [(20, 20, 100, 1), (80, 80, 101, 2), (140, 140, 102, 3)])
    assert feed(clusterer, [(21, 20, 102 + 8192, 4)]) == ['jump']
    assert len(clusterer.closed) == 3 and len(clusterer.open) == 1
    assert result(clusterer)[0] == cluster(100, (20, 20, 1, 0))


def test_reference_reset_without_open_cluster():
    clusterer = make()
    feed(clusterer, [(90, 90, 3000, 1)])
    clusterer.flush('flush')
    assert feed(clusterer, [(90, 90, 2990, 2)]) == ['jump']
    assert clusterer.late_count == 0 and clusterer.reference == 3000 + model.STAMP_MOD - 10
    assert result(clusterer) == sorted([cluster(3000, (90, 90, 1, 0)), cluster(2990, (90, 90, 2, 0))])


def test_offset_saturation():
    clusterer = make(window=15)
    feed(clusterer, [(3, 3, t, t) for t in (0, 10, 20, 30, 40)])
    assert result(clusterer) == [cluster(0, *[(3, 3, t, min(31, t)) for t in (0, 10, 20, 30, 40)])]


def test_cluster_longer_than_stamp_range():
    clusterer = make(window=4095)
    times = (0, 4000, 8000, 12000, 16000, 16390)
    feed(clusterer, [(8, 8, t, i) for i, t in enumerate(times)])
    assert result(clusterer) == [cluster(0, *[(8, 8, i, min(31, t)) for i, t in enumerate(times)])]


def test_aged_cluster_after_wrap():
    clusterer = make(window=4095)
    feed(clusterer, [(10, 10, 0, 1), (50, 50, 0, 2), (90, 90, 1, 3)])
    feed(clusterer, [(200, 200, 8000, 4), (210, 210, 16000, 5), (10, 10, 16390, 6)])
    assert len(clusterer.open) == 2
    assert cluster(16390, (10, 10, 6, 0)) in result(clusterer)


def test_two_hits_on_one_pixel():
    clusterer = make()
    feed(clusterer, [(7, 7, 50, 1), (7, 7, 53, 2)])
    assert result(clusterer) == [cluster(50, (7, 7, 1, 0), (7, 7, 2, 3))]


def test_idle_flush_and_limit_off():
    clusterer = make(idle_limit=1024)
    feed(clusterer, [(7, 7, 50, 1)])
    clusterer.wait(1023)
    assert len(clusterer.open) == 1
    clusterer.wait(1)
    assert len(clusterer.open) == 0 and clusterer.closed[0].reason == 'idle'
    clusterer = make(idle_limit=0)
    feed(clusterer, [(7, 7, 50, 1)])
    clusterer.wait(100000)
    assert len(clusterer.open) == 1


def test_stimulus_round_trip():
    commands = [model.spi_write_command(model.REG_WINDOW, 10),
                model.hit_command(255, 0, 0x3FFA, 0x3FF),
                model.hit_command(254, 1, 4, 5, gap=3),
                model.flush_drain_command(), model.end_command()]
    clusterer = model.run(commands)
    assert clusterer.window == 10
    assert clusterer.words() == list(cluster(0x3FFA, (255, 0, 0x3FF, 0), (254, 1, 5, 10)))


def test_ready_and_busy_flag_change_nothing():
    commands = [model.ready_command(False),
                model.hit_command(30, 40, 100, 1, against_busy=True),
                model.hit_command(31, 40, 101, 2),
                model.ready_command(True),
                model.flush_drain_command(), model.end_command()]
    assert commands[1] >> 40 & 1 == 1 and commands[2] >> 40 & 1 == 0
    clusterer = model.run(commands)
    assert clusterer.words() == list(cluster(100, (30, 40, 1, 0), (31, 40, 2, 1)))


def test_generator_refuses_flush_while_held():
    case = gen_cases.Case('held', 0)
    case.ready(False)
    case.hit(10, 10)
    try:
        case.flush_drain()
    except gen_cases.CaseError:
        return
    raise AssertionError('a flush with cl_ready held low was accepted')


def test_generator_refuses_long_ladder():
    case = gen_cases.Case('ladder', 0)
    try:
        gen_cases.label_ladder(case, 4, 0, 10)
    except gen_cases.CaseError:
        return
    raise AssertionError('a ladder of 44 labels was accepted')


def test_read_only_registers():
    clusterer = make()
    clusterer.write_register(model.REG_REVISION, 0xFFFF)
    clusterer.write_register(model.REG_CONTROL, model.CORE_RESET)
    assert clusterer.read_register(model.REG_ID) == 0x4843
    assert clusterer.read_register(model.REG_REVISION) == 0x0201


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith('test_')]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f'FAIL {name} {type(error).__name__} {error}')
        else:
            passed += 1
            print(f'pass {name}')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
