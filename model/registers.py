from dataclasses import dataclass

OKAY = "OKAY"
ERROR = "ERROR"

WORD = 2
IDLE, BUSY, NONSEQ, SEQ = range(4)
COMMANDS = {1: "write entry", 2: "flush", 3: "apply config", 4: "clear status"}
COMMAND_CODES = tuple(COMMANDS)


@dataclass(frozen=True)
class Register:
    offset: int
    name: str
    kind: str                       # RO, RW or WO
    writable: int
    reset: int | None               # None where the core gives the value


REGISTERS = (
    Register(0x000, "ID", "RO", 0, 0x5348_5201),
    Register(0x004, "CONFIG", "RW", 0x00FF_0103, 0),
    Register(0x008, "ENTRY_ADDR", "RW", 0x0000_00FF, 0),
    Register(0x00C, "ENTRY_LO", "RW", 0xFFFF_FFFF, 0),
    Register(0x010, "ENTRY_HI", "RW", 0x7FFF_FFFF, 0),
    Register(0x014, "COMMAND", "WO", 0x0000_0007, 0),
    Register(0x018, "STATUS", "RO", 0, None),
) + tuple(Register(0x020 + 4 * lane, "SKIPPED%d" % lane, "RO", 0, 0) for lane in range(8))

BY_OFFSET = {register.offset: register for register in REGISTERS}


def register_at(address):
    """The register of a byte address, or None for an offset outside the map."""
    return BY_OFFSET.get(address & 0xFFC)


def command_started(code):
    """The command that a COMMAND write of this code starts, or None for a code that answers ERROR."""
    return COMMANDS.get(code & 7)


# TRANSFERS

@dataclass(frozen=True)
class Outcome:
    response: str
    effect: str                     # none, read, write or command
    register: Register | None


def transfer(address, size, write, data=0, trans=NONSEQ, core_ready=True):
    """Response and effect of one transfer, from release 1.2 on.

    The data only matters for a COMMAND write, whose response is the one it ends with
    once the command has finished.
    """
    if trans in (IDLE, BUSY):
        return Outcome(OKAY, "none", None)
    register = register_at(address)
    if size != WORD or register is None:
        return Outcome(ERROR, "none", register)
    if not write:
        return Outcome(OKAY, "read", register)
    if register.kind == "RW":
        return Outcome(OKAY, "write", register)
    if register.kind == "WO":
        if data & 7 in COMMAND_CODES and core_ready:
            return Outcome(OKAY, "command", register)
        return Outcome(ERROR, "none", register)
    return Outcome(OKAY, "none", register)


class RegisterFile:
    """The register contents as seen from the bus, after hresetn."""

    def __init__(self):
        self.values = {register.name: register.reset or 0 for register in REGISTERS}
        self.commands = []

    def access(self, address, size, write, data=0, trans=NONSEQ, core_ready=True):
        """Apply one transfer and give its response and read data (None unless a read)."""
        outcome = transfer(address, size, write, data, trans, core_ready)
        register = outcome.register
        if outcome.effect == "write":
            self.values[register.name] = data & register.writable
        elif outcome.effect == "command":
            self.commands.append(data & 7)
        elif outcome.effect == "read":
            value = 0 if register.kind == "WO" else self.values[register.name]
            return outcome.response, value
        return outcome.response, None

    def access_behind(self, code, address, size, write, data=0, trans=NONSEQ, core_ready=True):
        """A COMMAND write and a transfer that waits behind it in its address phase.

        The transfer is taken in the cycle the command's response ends, so it gets the answer it
        would get alone, after the command's effect.
        """
        command = self.access(0x014, WORD, True, code, NONSEQ, core_ready)[0]
        return command, self.access(address, size, write, data, trans, core_ready)
