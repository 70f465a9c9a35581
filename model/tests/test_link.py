import random

import pytest

from spi4rx_model import link

PERIOD = 100.0


def settle(model, cycles=200):
    model.run(cycles * PERIOD)


@pytest.mark.parametrize("seed", range(40))
def test_random_disturbances_end_online(seed):
    rng = random.Random(seed)
    model = link.Link(seed=seed)
    settle(model)
    assert model.both_online()
    for _ in range(6):
        kind = rng.choice(["sys_reset", "rx_reset", "slip", "enable", "rx_stop"])
        length = rng.choice([1, 2, 3, 8, 9, 20, 60]) * PERIOD
        model.run(rng.uniform(0, 30) * PERIOD)
        if kind == "sys_reset":
            model.sys.reset = True
            model.run(length)
            model.sys.reset = False
        elif kind == "rx_reset":
            model.rx.reset = True
            model.run(length)
            model.rx.reset = False
        elif kind == "slip":
            model.rx.slip = True
        elif kind == "enable":
            model.sys.enable = False
            model.run(length)
            model.sys.enable = True
        else:
            model.rx_stopped = True
            model.run(length + 30 * PERIOD)
            if rng.random() < 0.5:
                model.rx_stopped = False
                model.rx.reset = True
                model.run(8 * PERIOD)
                model.rx.reset = False
            model.rx_stopped = False
    settle(model)
    assert model.both_online()
    assert link.check_history(model.history)


def test_checker_rejects_a_rejoin():
    history = [(0, "sys", True), (1, "rx", True), (2, "rx", False), (3, "rx", True)]
    with pytest.raises(AssertionError):
        link.check_history(history)


def slips(seed):
    model = link.Link(seed=seed)
    settle(model)
    for _ in range(3):
        model.rx.slip = True
        model.run(50 * PERIOD)
    settle(model)
    return model.both_online()


@pytest.mark.parametrize("seed", [38, 69])
def test_slip_recovers_with_the_hold(seed):
    assert slips(seed)


@pytest.mark.parametrize("seed", [38, 69])
def test_slip_deadlocks_without_the_hold(seed, monkeypatch):
    # a one-cycle low level of the read side can fall between receive edges
    monkeypatch.setattr(link, "HOLD", 0)
    assert not slips(seed)
