import random
from collections import namedtuple

from rri_model import RriModel

Beat = namedtuple("Beat", "edge port tag sector data status")


def tag_of(bank, slot):
    return slot << 2 | bank


def data_for(tag, sector, salt=0):
    return random.Random((salt << 9) + tag * 4 + sector).getrandbits(256)


class Driver:
    def __init__(self, credits=16, **options):
        self.model = RriModel(**options)
        self.edge = 0
        self.queue = ([], [])
        self.pulses = [credits] * 4
        self.refund = [True] * 4
        self.beats = []
        self.releases = []

    def sector(self, tag, sector, pc=None, data=None):
        pc = sector >> 1 if pc is None else pc
        self.queue[pc].append((tag, sector, data_for(tag, sector) if data is None else data))

    def line(self, tag, salt=0):
        self.align()
        for sector in range(4):
            self.sector(tag, sector, data=data_for(tag, sector, salt))

    def align(self):
        length = max(len(queue) for queue in self.queue)
        for queue in self.queue:
            queue.extend([None] * (length - len(queue)))

    def idle(self, cycles=1):
        self.align()
        for queue in self.queue:
            queue.extend([None] * cycles)

    def step(self, **extra):
        inputs = dict(extra)
        for p, queue in enumerate(self.queue):
            entry = queue.pop(0) if queue else None
            if entry is not None:
                tag, sector, data = entry
                inputs[f"dfi_pc{p}_valid"] = 1
                inputs[f"dfi_pc{p}_tag"] = tag
                inputs[f"dfi_pc{p}_sector"] = sector
                inputs[f"dfi_pc{p}_data"] = data
        for r in range(4):
            if self.pulses[r]:
                inputs[f"req{r}_credit"] = 1
                self.pulses[r] -= 1

        outputs = self.model.step(inputs)
        self.edge += 1

        for r in range(4):
            if outputs[f"req{r}_valid"]:
                self.beats.append(Beat(self.edge, r, outputs[f"req{r}_tag"], outputs[f"req{r}_sector"],
                                       outputs[f"req{r}_data"], outputs[f"req{r}_status"]))
                if self.refund[r]:
                    self.pulses[r] += 1
        if outputs["rel_valid"]:
            self.releases.append((self.edge, outputs["rel_tag"]))
        return outputs

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def drain(self):
        while any(self.queue):
            self.step()

    def lines(self, port=None):
        found = []
        for r in range(4) if port is None else [port]:
            beats = [beat for beat in self.beats if beat.port == r]
            assert len(beats) % 4 == 0, f"port {r} ends inside a line"
            for first in range(0, len(beats), 4):
                group = beats[first:first + 4]
                assert [beat.sector for beat in group] == [0, 1, 2, 3]
                assert len({beat.tag for beat in group}) == 1
                assert group[0].tag >> 2 & 3 == r
                found.append(group)
        return found

    def check_data(self):
        for group in self.lines():
            for beat in group:
                assert beat.status == 0
                assert beat.data == data_for(beat.tag, beat.sector)
