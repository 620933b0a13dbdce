"""Test generation for one stuck-at fault as a satisfiability problem. The fault-free frame is
encoded once a worker; each fault adds its faulty fanout cone and the comparison at the
observation points under an activation literal, which is retired after the search."""

from pysat.solvers import Cadical153

from model import GATE, OP_AND, OP_COPY, OP_NOT, OP_ONE, OP_OR, OP_XOR, OP_ZERO, SOURCE_ONE, SOURCE_PI, \
    SOURCE_STATE, SOURCE_UNKNOWN, evaluate_program

TESTABLE, UNTESTABLE, ABORTED = "testable", "untestable", "aborted"


def clause_template(program):
    """Clauses of a program over its registers; the last operation's register is the output."""
    inputs, operations = program
    clauses = []
    for operation, t, a, b in operations:
        if operation == OP_COPY:
            clauses += [((t, 0), (a, 1)), ((t, 1), (a, 0))]
        elif operation == OP_NOT:
            clauses += [((t, 0), (a, 0)), ((t, 1), (a, 1))]
        elif operation == OP_AND:
            clauses += [((t, 0), (a, 1)), ((t, 0), (b, 1)), ((t, 1), (a, 0), (b, 0))]
        elif operation == OP_OR:
            clauses += [((t, 1), (a, 0)), ((t, 1), (b, 0)), ((t, 0), (a, 1), (b, 1))]
        elif operation == OP_XOR:
            clauses += [((t, 0), (a, 1), (b, 1)), ((t, 0), (a, 0), (b, 0)),
                        ((t, 1), (a, 1), (b, 0)), ((t, 1), (a, 0), (b, 1))]
        elif operation == OP_ZERO:
            clauses += [((t, 0),)]
        elif operation == OP_ONE:
            clauses += [((t, 1),)]
    return len(inputs), operations[-1][1], max(op[1] for op in operations) + 1, clauses


def forcing_inputs(program, levels):
    """Inputs whose levels alone fix the output: one input at a controlling level where there is
    one, otherwise all of them."""
    count = len(levels)
    output = evaluate_program(program, levels)
    for index in range(count):
        fixed = True
        for trial in range(1 << count):
            candidate = [(trial >> bit) & 1 for bit in range(count)]
            if candidate[index] != levels[index]:
                continue
            if evaluate_program(program, candidate) != output:
                fixed = False
                break
        if fixed:
            return (index,)
    return tuple(range(count))


class Generator:
    """One worker's solver. 'fixed' gives the inputs that the procedure holds (node: 0 or 1),
    'same' maps a node to the node whose variable it shares, and 'observed' is the set of nodes that
    count as observation points. A test that shows the fault at a point of the capture procedure is
    a capture pattern, and one that shows it only at a point of 'late' a reset capture."""

    def __init__(self, model, fixed, same, observed, budget, late=(), known=None):
        self.model = model
        # node -> the node that is 1 where its value is known; a fault passes such a node only where
        # both machines know it
        self.known = known or {}
        self.late = set(late)
        self.fixed = fixed
        self.same = same
        self.observed = observed
        self.budget = budget
        self.templates = {}
        self.forcing = {}
        self.solver = Cadical153()
        # Variable elimination over the growing clause set took minutes on a single fault, where the
        # conflict budget does not reach it, so it is off.
        self.solver.configure({"elim": 0})
        self.count = 0
        self.variable = {}
        for node in model.ordered:
            if node not in same:
                self.variable[node] = self.fresh()
        for node, shared in same.items():
            self.variable[node] = self.variable[shared]
        add = self.solver.add_clause
        for node in model.ordered:
            kind = model.kind[node]
            if kind == GATE:
                self.encode(node, self.variable[node], [self.variable[s] for s in model.fanin[node]], None)
            elif kind == SOURCE_ONE:
                add([self.variable[node]])
            if node in fixed:
                add([self.variable[node] if fixed[node] else -self.variable[node]])
        self.one = self.fresh()
        add([self.one])

    def fresh(self):
        self.count += 1
        return self.count

    def template(self, node):
        program = self.model.program[node]
        key = id(program)
        if key not in self.templates:
            self.templates[key] = clause_template(program)
        return self.templates[key]

    def encode(self, node, output, inputs, guard):
        count, result, size, clauses = self.template(node)
        registers = list(inputs) + [0] * (size - count)
        for index in range(count, size):
            registers[index] = self.fresh()
        registers[result] = output
        add = self.solver.add_clause
        for clause in clauses:
            literals = [registers[r] if polarity else -registers[r] for r, polarity in clause]
            if guard:
                literals.append(-guard)
            add(literals)

    def solve(self, sites, budget=None):
        model = self.model
        cone = set()
        pending = []
        for node, _, _ in sites:
            if node not in cone:
                cone.add(node)
                pending.append(node)
        while pending:
            node = pending.pop()
            for target in model.fanout[node]:
                if target not in cone:
                    cone.add(target)
                    pending.append(target)
        points = sorted(node for node in cone if node in self.observed)
        if not points:
            return UNTESTABLE, None, "no observation point in the fanout"
        guard = self.fresh()
        add = self.solver.add_clause
        faulty = {node: self.fresh() for node in sorted(cone)}
        stuck_inputs = {}
        stuck_outputs = {}
        for node, pin, value in sites:
            if pin < 0:
                stuck_outputs[node] = value
            else:
                stuck_inputs.setdefault(node, {})[pin] = value
        variable = self.variable
        known = self.known
        for node in sorted(cone):
            output = faulty[node]
            if node in known:
                # the faulty value counts only where both machines know it, and is the fault-free
                # one elsewhere
                output = self.fresh()
                sure = known[node]
                both = self.fresh()
                add([-both, variable[sure], -guard])
                if node not in stuck_outputs:
                    add([-both, faulty[sure] if sure in cone else variable[sure], -guard])
                    add([both, -variable[sure], -(faulty[sure] if sure in cone else variable[sure]), -guard])
                else:
                    add([both, -variable[sure], -guard])
                add([-both, -output, faulty[node], -guard])
                add([-both, output, -faulty[node], -guard])
                add([both, -variable[node], faulty[node], -guard])
                add([both, variable[node], -faulty[node], -guard])
            if node in stuck_outputs:
                add([output if stuck_outputs[node] else -output, -guard])
                continue
            if model.kind[node] != GATE:
                add([-output, variable[node], -guard])
                add([output, -variable[node], -guard])
                continue
            inputs = []
            for pin, source in enumerate(model.fanin[node]):
                held = stuck_inputs.get(node, {}).get(pin)
                if held is not None:
                    inputs.append(self.one if held else -self.one)
                else:
                    inputs.append(faulty[source] if source in cone else variable[source])
            self.encode(node, output, inputs, guard)
        differences = []
        for node in points:
            difference = self.fresh()
            add([-difference, variable[node], faulty[node]])
            add([-difference, -variable[node], -faulty[node]])
            differences.append(difference)
        add(differences + [-guard])
        self.solver.conf_budget(budget or self.budget)
        answer = self.solver.solve_limited(assumptions=[guard])
        if answer:
            true = set(lit for lit in self.solver.get_model() if lit > 0)
            shown = [node for node, difference in zip(points, differences) if difference in true]
            procedure = "capture" if any(node not in self.late for node in shown) else "reset"
            cube = (self.justify(sites, cone, true), procedure)
        add([-guard])
        if answer is None:
            return ABORTED, None, None
        if not answer:
            return UNTESTABLE, None, "unsatisfiable"
        return TESTABLE, cube, None

    def justify(self, sites, cone, true):
        """The source levels that the found test needs: the fault sites' fault-free levels and every
        side input of the cone, traced back through the inputs that fix each gate."""
        model = self.model
        variable = self.variable

        def level(node):
            return 1 if variable[node] in true else 0

        # every side input of the cone; the sites' fault-free levels are among them
        pending = [source for node in cone for source in model.fanin[node] if source not in cone]
        cube = {}
        for node, pin, _ in sites:
            # a stuck input pin or flop output needs its own fault-free level
            if pin < 0 and model.kind[node] in (SOURCE_PI, SOURCE_STATE):
                shared = self.same.get(node, node)
                if shared not in self.fixed:
                    cube[shared] = level(shared)
        seen = set()
        while pending:
            node = pending.pop()
            if node in seen or node in cone:
                continue
            seen.add(node)
            shared = self.same.get(node)
            if shared is not None:
                pending.append(shared)
                continue
            kind = model.kind[node]
            if node in self.fixed or kind in (SOURCE_ONE, SOURCE_UNKNOWN):
                continue
            if kind in (SOURCE_PI, SOURCE_STATE):
                cube[node] = level(node)
                continue
            fanin = model.fanin[node]
            levels = tuple(level(source) for source in fanin)
            key = (id(model.program[node]), levels)
            if key not in self.forcing:
                self.forcing[key] = forcing_inputs(model.program[node], levels)
            for index in self.forcing[key]:
                pending.append(fanin[index])
        return cube
