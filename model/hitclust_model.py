#!/usr/bin/env python3
# Hit clusterer reference model

import argparse
import sys

STAMP_MOD = 1 << 14
JUMP_STEP = 1 << 13
SENSOR_SIZE = 256
OFFSET_LIMIT = 31

REG_CONTROL = 0x01
REG_WINDOW = 0x02
REG_LATE_BAND = 0x03
REG_IDLE_LIMIT = 0x04
REG_LATE_COUNT = 0x0A
REG_ID = 0x00
REG_REVISION = 0x0F
CHIP_ID = 0x4843
REVISION = 0x0201
CORE_RESET = 0x0001
FLUSH = 0x0002
BIST_START = 0x0004

OP_HIT = 1
OP_SPI_WRITE = 2
OP_WAIT = 3
OP_FLUSH_DRAIN = 4
OP_READY = 5
OP_END = 15
END_MARK = 0xFFFFFFFF


class Cluster:
    def __init__(self, time):
        self.first = time
        self.last = time
        self.members = []
        self.reason = None

    def words(self):
        header = 1 << 31 | (len(self.members) & 0x7FF) << 14 | self.first % STAMP_MOD
        members = []
        for column, row, tot, time in self.members:
            offset = min(OFFSET_LIMIT, time - self.first)
            members.append(column << 23 | row << 15 | tot << 5 | offset)
        return [header] + sorted(members)


class Clusterer:
    def __init__(self):
        self.window = 100
        self.late_band = 256
        self.idle_limit = 1024
        self.closed = []
        self.hits = 0
        self.reset_core()

    def reset_core(self):
        # Extended times are kept as unbounded integers. Every difference the
        # rules take lies inside one cluster's span, below 2^22, so the result
        # equals the chip's 22-bit arithmetic.
        self.reference = 0
        self.open = []
        self.owner = {}
        self.late_count = 0
        self.quiet = 0

    def hit(self, column, row, stamp, tot):
        self.hits += 1
        self.quiet = 0

        # Classify against the reference time
        step = (stamp - self.reference) % STAMP_MOD
        if self.open and step >= STAMP_MOD - self.late_band:
            kind = 'late'
            time = self.reference
            self.late_count += 1
        else:
            kind = 'jump' if step >= JUMP_STEP else 'step'
            self.reference += step
            time = self.reference

        # Close aged clusters
        for cluster in [c for c in self.open if time - c.last > self.window]:
            self.close(cluster, 'aged')

        # Find neighbour clusters
        neighbours = []
        for dc in (-1, 0, 1):
            for dr in (-1, 0, 1):
                pixel = (column + dc, row + dr)
                if not (0 <= pixel[0] < SENSOR_SIZE and 0 <= pixel[1] < SENSOR_SIZE):
                    continue
                cluster = self.owner.get(pixel)
                if cluster is not None and cluster not in neighbours:
                    neighbours.append(cluster)

        # Start, join or merge
        if neighbours:
            cluster = neighbours[0]
            for other in neighbours[1:]:
                self.absorb(cluster, other)
        else:
            cluster = Cluster(time)
            self.open.append(cluster)
        cluster.members.append((column, row, tot, time))
        cluster.last = time
        self.owner[(column, row)] = cluster
        return kind

    def absorb(self, cluster, other):
        cluster.members.extend(other.members)
        cluster.first = min(cluster.first, other.first)
        for column, row, _, _ in other.members:
            self.owner[(column, row)] = cluster
        self.open.remove(other)

    def close(self, cluster, reason):
        self.open.remove(cluster)
        for column, row, _, _ in cluster.members:
            if self.owner.get((column, row)) is cluster:
                del self.owner[(column, row)]
        cluster.reason = reason
        self.closed.append(cluster)

    def flush(self, reason):
        for cluster in list(self.open):
            self.close(cluster, reason)

    def wait(self, cycles):
        self.quiet += cycles
        if self.idle_limit and self.quiet >= self.idle_limit:
            self.flush('idle')

    def write_register(self, address, data):
        if address == REG_WINDOW:
            self.window = data & 0xFFF
        elif address == REG_LATE_BAND:
            self.late_band = data & 0x1FFF
        elif address == REG_IDLE_LIMIT:
            self.idle_limit = data & 0xFFFF
        elif address == REG_LATE_COUNT:
            self.late_count = 0
        elif address == REG_CONTROL:
            if data & (CORE_RESET | BIST_START):
                self.reset_core()
            elif data & FLUSH:
                self.flush('flush')

    def read_register(self, address):
        if address == REG_ID:
            return CHIP_ID
        if address == REG_REVISION:
            return REVISION
        raise ValueError(f'register {address:02x} is not modelled')

    def apply(self, command):
        op = command >> 60
        if op == OP_HIT:
            beat0 = command >> 20 & 0xFFFFF
            beat1 = command & 0xFFFFF
            self.wait(command >> 44 & 0xFFFF)
            stamp = (beat0 & 0xF) << 10 | beat1 >> 10
            return self.hit(beat0 >> 12, beat0 >> 4 & 0xFF, stamp, beat1 & 0x3FF)
        if op == OP_WAIT:
            self.wait(command & 0xFFFFFFFF)
        elif op == OP_SPI_WRITE:
            self.write_register(command >> 16 & 0x7F, command & 0xFFFF)
        elif op == OP_FLUSH_DRAIN:
            self.flush('flush')
            self.quiet = 0
        elif op not in (OP_READY, OP_END):
            raise ValueError(f'unknown command {command:016x}')
        return None

    def words(self):
        return [word for cluster in self.closed for word in cluster.words()]


# Stimulus encoding
def hit_command(column, row, stamp, tot, gap=0, against_busy=False):
    beat0 = column << 12 | row << 4 | stamp >> 10
    beat1 = (stamp & 0x3FF) << 10 | tot
    return OP_HIT << 60 | gap << 44 | int(against_busy) << 40 | beat0 << 20 | beat1


def wait_command(cycles):
    return OP_WAIT << 60 | cycles


def spi_write_command(address, data):
    return OP_SPI_WRITE << 60 | address << 16 | data


def flush_drain_command():
    return OP_FLUSH_DRAIN << 60


def ready_command(level):
    return OP_READY << 60 | int(level)


def end_command():
    return OP_END << 60


def read_hex(path):
    with open(path) as stream:
        return [int(line.split('//')[0], 16) for line in stream if line.split('//')[0].strip()]


def write_hex(path, words, digits, title=None):
    with open(path, 'w') as stream:
        if title:
            stream.write(f'// {title}\n')
        stream.writelines(f'{word:0{digits}x}\n' for word in words)


def run(commands):
    clusterer = Clusterer()
    for command in commands:
        clusterer.apply(command)
        if command >> 60 == OP_END:
            break
    return clusterer


def describe(cluster):
    words = cluster.words()
    header = words[0]
    lines = [f'cluster {len(cluster.members)} members, first {header & 0x3FFF}, closed {cluster.reason}']
    for word in words[1:]:
        lines.append(f'  ({word >> 23 & 0xFF:3}, {word >> 15 & 0xFF:3}) tot {word >> 5 & 0x3FF:4} offset {word & 0x1F:2}')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Run a stimulus file through the hit clusterer model.')
    parser.add_argument('stim', help='stimulus file (NAME_stim.hex)')
    parser.add_argument('--expect', help='write the expected cluster words to this file')
    parser.add_argument('--list', action='store_true', help='print every cluster')
    args = parser.parse_args()

    clusterer = run(read_hex(args.stim))
    if args.list:
        for cluster in clusterer.closed:
            print(describe(cluster))
    words = clusterer.words()
    if args.expect:
        write_hex(args.expect, words + [END_MARK], 8)
    print(f'hits {clusterer.hits}, late {clusterer.late_count}, '
          f'clusters {len(clusterer.closed)}, words {len(words)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
