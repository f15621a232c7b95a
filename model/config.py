# ===========================================================================
# config.py : register configuration, defaults and arm checks
# ===========================================================================

from dataclasses import dataclass, field

from .fixed import wrap

# offsets 0x014 .. 0x050 in address order
REGISTER_NAMES = (
    "CELL", "NCO_INC", "FILTER", "GUARD",
    "WIN0", "WIN1", "WIN2", "WIN3",
    "REFMAP0", "REFMAP1", "REFMAP2", "REFMAP3",
    "SEED0", "SEED1", "SEED2", "SEED3",
)
FIRST_OFFSET = 0x014

DEFAULT_WINDOWS = (108, 1204, 2300, 3396)
DEFAULT_REFMAPS = (0x01, 0x03, 0x02, 0x03)
CELL_LIMIT = 1008
WINDOW_LOW = 64
WINDOW_HIGH = 3520


class ConfigError(ValueError):
    """The arm command would be rejected with BAD_CONFIG."""


@dataclass
class Config:
    n_id: int = 0
    nco_inc: int = 0
    mu: int = 3
    prod_shift: int = 2
    ho_shift: int = 0
    guard: int = 36
    windows: tuple = DEFAULT_WINDOWS
    refmaps: tuple = DEFAULT_REFMAPS
    seeds: tuple = field(default=(0, 0, 0, 0))

    def registers(self):
        """Register values of offsets 0x014 .. 0x050."""
        values = [
            self.n_id & 0x3FF,
            self.nco_inc & 0xFFFFFFFF,
            (self.mu & 7) | ((self.prod_shift & 15) << 8) | ((self.ho_shift & 15) << 16),
            self.guard & 0x1FF,
        ]
        values += [w & 0x1FFF for w in self.windows]
        values += [r & 0x7F for r in self.refmaps]
        values += [s & 0x7FFFFFFF for s in self.seeds]
        return values

    @classmethod
    def from_registers(cls, values):
        values = list(values)
        if len(values) != len(REGISTER_NAMES):
            raise ValueError("expected %d register values" % len(REGISTER_NAMES))
        filter_value = values[2]
        return cls(
            n_id=values[0] & 0x3FF,
            nco_inc=wrap(values[1], 32),
            mu=filter_value & 7,
            prod_shift=(filter_value >> 8) & 15,
            ho_shift=(filter_value >> 16) & 15,
            guard=values[3] & 0x1FF,
            windows=tuple(v & 0x1FFF for v in values[4:8]),
            refmaps=tuple(v & 0x7F for v in values[8:12]),
            seeds=tuple(v & 0x7FFFFFFF for v in values[12:16]),
        )

    def check(self):
        """Raise ConfigError for a configuration that fails the arm checks."""
        for symbol, window in enumerate(self.windows):
            if not WINDOW_LOW <= window <= WINDOW_HIGH:
                raise ConfigError("window %d at %d leaves the burst" % (symbol, window))
        for symbol in range(3):
            if self.windows[symbol] >= self.windows[symbol + 1]:
                raise ConfigError("windows %d and %d out of order" % (symbol, symbol + 1))
        if self.n_id >= CELL_LIMIT:
            raise ConfigError("cell identity %d" % self.n_id)
