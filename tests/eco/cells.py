"""A cell of a Yosys JSON netlist for the ECO tests: its type, and its pins' bits and directions."""


def cell(kind, inputs, outputs):
    connections = {}
    directions = {}
    for pin, bit in inputs.items():
        connections[pin] = [bit]
        directions[pin] = "input"
    for pin, bit in outputs.items():
        connections[pin] = [bit]
        directions[pin] = "output"
    return {"type": kind, "connections": connections, "port_directions": directions}
