"""APB register map and the configuration that the core takes from it."""

from dataclasses import dataclass, field

ID_VALUE = 0x0E7A0600

ID = 0x000
CTRL = 0x004
NCO_STEP = 0x008
WINDOW = 0x00C
FRAME = 0x010
REF = 0x014
RB_MASK = 0x018
MEAS_LEN = 0x01C
APPLY = 0x020
STATUS = 0x024
DROPPED = 0x028
SYMBOLS = 0x02C
SYMTAB = 0x040
SYMTAB_ROWS = 14
CHANNEL_MEMORY = 0x1000
ACCUMULATOR_MEMORY = 0x2000
MEMORY_WORDS = 512

# read-write configuration registers: reset value and writable bits
CONFIG_REGISTERS = {
    CTRL: (0, 0x7),
    NCO_STEP: (0, 0xFFFFFFF),
    WINDOW: (8, 0x1F),
    FRAME: (0, 0x3FFFF),
    REF: (0x5503, 0x1FFFF03),
    RB_MASK: (0x1FFFFFF, 0x1FFFFFF),
    MEAS_LEN: (1, 0x3FF),
}
for _row in range(SYMTAB_ROWS):
    CONFIG_REGISTERS[SYMTAB + 4 * _row] = (0, 0x7F)

COMB_SPACING = [1, 2, 3, 6]


def signed(value, bits):
    """Two's-complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class SymbolRow:
    """One row of the symbol table: type (0..3), modulation order (0..3), comb offset v (0..7)."""
    type: int = 0
    mod: int = 0
    offset: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(word & 3, (word >> 2) & 3, (word >> 4) & 7)

    def to_word(self):
        return (self.type & 3) | ((self.mod & 3) << 2) | ((self.offset & 7) << 4)

    @property
    def reference(self):
        return self.type in (2, 3)


@dataclass
class Config:
    """Core-side configuration as taken from the shadow registers."""
    run: bool = False
    nr_mode: bool = False
    track: bool = False
    nco_step: int = 0
    window: int = 8
    frame_offset: int = 0
    comb_code: int = 3
    ref_start: int = 85
    cell_id: int = 0
    rb_mask: int = 0x1FFFFFF
    meas_len: int = 1
    symtab: list = field(default_factory=lambda: [SymbolRow() for _ in range(SYMTAB_ROWS)])

    @property
    def advance(self):
        """Window advance d as the core uses it (values above 16 act as 16)."""
        return min(self.window, 16)

    @property
    def comb_spacing(self):
        return COMB_SPACING[self.comb_code]

    @property
    def measurement_length(self):
        """MEAS_LEN as the core uses it (0 acts as 1)."""
        return max(1, self.meas_len)

    @property
    def step(self):
        """Signed NCO step."""
        return signed(self.nco_step, 28)

    @classmethod
    def from_registers(cls, regs):
        """Decode a register file (dict offset -> value) into a configuration."""
        ctrl = regs[CTRL]
        ref = regs[REF]
        return cls(run=bool(ctrl & 1),
                   nr_mode=bool(ctrl & 2),
                   track=bool(ctrl & 4),
                   nco_step=regs[NCO_STEP] & 0xFFFFFFF,
                   window=regs[WINDOW] & 0x1F,
                   frame_offset=regs[FRAME] & 0x3FFFF,
                   comb_code=ref & 3,
                   ref_start=(ref >> 8) & 0xFF,
                   cell_id=(ref >> 16) & 0x1FF,
                   rb_mask=regs[RB_MASK] & 0x1FFFFFF,
                   meas_len=regs[MEAS_LEN] & 0x3FF,
                   symtab=[SymbolRow.from_word(regs[SYMTAB + 4 * t]) for t in range(SYMTAB_ROWS)])

    def to_registers(self):
        """Register writes (offset, value) that give this configuration."""
        writes = [(CTRL, int(self.run) | (int(self.nr_mode) << 1) | (int(self.track) << 2)),
                  (NCO_STEP, self.nco_step & 0xFFFFFFF),
                  (WINDOW, self.window & 0x1F),
                  (FRAME, self.frame_offset & 0x3FFFF),
                  (REF, (self.comb_code & 3) | ((self.ref_start & 0xFF) << 8) | ((self.cell_id & 0x1FF) << 16)),
                  (RB_MASK, self.rb_mask & 0x1FFFFFF),
                  (MEAS_LEN, self.meas_len & 0x3FF)]
        writes += [(SYMTAB + 4 * t, row.to_word()) for t, row in enumerate(self.symtab)]
        return writes


def reset_registers():
    """The pclk register file after presetn."""
    return {offset: value for offset, (value, _) in CONFIG_REGISTERS.items()}
