import mmu_model


def lines(capsys, *arguments):
    assert mmu_model.main(list(arguments)) == 0
    return capsys.readouterr().out.splitlines()


def test_one_line_per_cycle(capsys):
    output = lines(capsys, "--seed", "4", "--cycles", "300")
    cycles = [line for line in output if line.startswith("cycle=")]
    writes = [line for line in output if line.startswith("write ")]

    assert [int(line.split()[0][6:]) for line in cycles] == list(range(300))
    assert writes and all(line.endswith("response=OKAY") for line in writes)
    assert "enq_valid=" in cycles[-1] and "pause_xoff=" in cycles[-1]
    assert any("admit_valid=0000" not in line for line in cycles)


def test_same_seed_same_output(capsys):
    first = lines(capsys, "--seed", "9", "--cycles", "200")
    second = lines(capsys, "--seed", "9", "--cycles", "200")
    other = lines(capsys, "--seed", "10", "--cycles", "200")

    assert first == second
    assert first != other


def test_outputs_only(capsys):
    output = lines(capsys, "--seed", "1", "--cycles", "60", "--outputs-only")

    assert all("enq_valid" not in line for line in output)
    assert sum(line.startswith("cycle=") for line in output) == 60
