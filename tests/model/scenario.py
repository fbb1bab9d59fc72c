from mmu_model import (CFG_HI, CFG_LO, HEADROOM_POOL_SIZE, OKAY, POOL_SIZE, Credit, Enqueue, GroupConfig,
                       MmuModel)


# The cases are written for the identity map, so they run at eight groups a port unless they ask otherwise.
def ready_model(**options):
    options.setdefault("groups_per_port", 8)
    model = MmuModel(**options)
    model.wait_ready()
    return model


def program(model, slice_index, group, **fields):
    response = model.configure(slice_index, group, GroupConfig(**fields))
    assert response == OKAY
    return model.slices[slice_index].config[group]


def pool_sizes(model, sizes, headroom=0):
    for pool, size in enumerate(sizes):
        assert model.write(POOL_SIZE + 4 * pool, size) == OKAY
    assert model.write(HEADROOM_POOL_SIZE, headroom) == OKAY


def preload(model, slice_index, group, shared=0, headroom=0):
    # Counters set directly stand for cells admitted long ago, so the pool use follows them.
    slice_ = model.slices[slice_index]
    pool = slice_.config[group].pool
    model.pool_use[pool] += shared - slice_.shared[group]
    model.pool_use[4] += headroom - slice_.headroom[group]
    slice_.shared[group] = slice_.visible_shared[group] = shared
    slice_.headroom[group] = slice_.visible_headroom[group] = headroom
    for _ in range(model.free_age):
        model.use_history.append(tuple(model.pool_use))


def enqueue(model, lane, port, priority, cells):
    out = model.step({lane: Enqueue(port, priority, cells)})
    return model.decisions[lane], out


def credit(model, lane, port, priority, cells, headroom=False):
    return model.step(credits={lane: Credit(port, priority, cells, headroom)})


def slice_write(model, slice_index, offset, data):
    return model.write(model.slice_address(slice_index, offset), data)


def slice_read(model, slice_index, offset):
    return model.read(model.slice_address(slice_index, offset))


def cfg_lo(group):
    return CFG_LO + 8 * group


def cfg_hi(group):
    return CFG_HI + 8 * group


def pools_match_counters(model):
    use = [0] * 5
    for slice_ in model.slices:
        for group in range(32):
            use[slice_.config[group].pool] += slice_.shared[group]
            use[4] += slice_.headroom[group]
    return use == model.pool_use
